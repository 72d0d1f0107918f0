// Block bank-rate bench: one interleaving frame of one pipe through the whole block, timed at the east port.
module bank_rate_tb
  import bicm_pkg::*;
#(
  parameter int NUM_PIPES = 32
);

  localparam int BEATS = 507;
  localparam int PIPE = 5;

  // SETTINGS
  string  vectors = "tests/cases/vectors";
  int     constellation = -1;
  int     rate = -1;
  int     blocks = 7;
  int     first_timed = 3;  // blocks before this one are left out of the period
  string  stated = "";      // cells per cycle that the documents state, four decimals
  longint limit = 200_000;  // watchdog, in cycles

  string  names[4] = '{"qpsk", "16qam", "64qam", "256qam"};

  // CLOCKS
  // clk_cfg is clk_core divided by two, with its rising edges on clk_core's.
  logic   clk_core = 1'b0;
  logic   clk_cfg = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #6.076;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #6.076;
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // DESIGN PORTS
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [31:0] w_bb_tdata = '0;
  logic        w_bb_tvalid = 1'b0;
  logic        w_bb_tready;
  logic        w_bb_tlast = 1'b0;
  logic [5:0]  w_bb_tdest = '0;
  logic        w_req_valid;
  logic [5:0]  w_req_pipe;
  logic        w_req_ready = 1'b1;  // every request transfers in the cycle it rises
  logic [31:0] e_cell_tdata;
  logic        e_cell_tvalid;
  logic        e_cell_tready = 1'b1;
  logic        e_cell_tlast;
  logic [15:0] e_cell_tuser;
  logic        e_pause = 1'b0;
  logic [3:0]  fs_strobe = '0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bicm #(.NUM_PIPES(NUM_PIPES)) dut (.*);

  // ERRORS
  int errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // VECTORS
  // Every frame carries input variant 0, and the blocks with an output vector (r = 0 to 3) are compared
  // beat by beat.
  logic [31:0] in_words[$];
  logic [31:0] out_words[4][$];

  task automatic read_hex(input string name, input int expected, output logic [31:0] values[$]);
    int          file;
    logic [31:0] value;
    values = {};
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "FAIL bank_rate_tb: cannot open %s", name);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      values.push_back(value);
    end
    $fclose(file);
    if (values.size() != expected) begin
      $fatal(1, "FAIL bank_rate_tb: %s holds %0d words, %0d expected", name, values.size(), expected);
    end
  endtask

  function automatic int beats_of(input int code);
    return (int'(kbch_of(3'(code))) + 31) / 32;
  endfunction

  // REGISTER WRITES
  // Inputs change at clk_core's falling edge, and the handshakes are sampled at clk_cfg's rising edge.
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_cfg);
    @(negedge clk_core);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(posedge clk_cfg); while (!(s_axil_awready && s_axil_wready));
    @(negedge clk_core);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do @(posedge clk_cfg); while (!s_axil_bvalid);
    if (s_axil_bresp != 2'b00) begin
      error($sformatf("write of %03h answered %b", address, s_axil_bresp));
    end
  endtask

  // BASEBAND FRAMES
  // A frame is offered from the cycle after its request transfers, so each beat goes at the first edge
  // that w_bb_tready allows.
  int requests = 0;
  int frames_queued = 0;
  int beat = 0;

  always @(posedge clk_core) begin
    if (w_req_valid && w_req_ready) begin
      if (int'(w_req_pipe) != PIPE) begin
        error($sformatf("request for pipe %0d", w_req_pipe));
      end
      requests++;
      frames_queued++;
    end
    if (w_bb_tvalid && w_bb_tready) begin
      if (beat == beats_of(rate) - 1) begin
        beat = 0;
        frames_queued--;
      end else begin
        beat++;
      end
    end
    w_bb_tvalid <= frames_queued > 0;
    w_bb_tdata <= beat < in_words.size() ? in_words[beat] : '0;
    w_bb_tlast <= beat == beats_of(rate) - 1;
    w_bb_tdest <= 6'(PIPE);
  end

  // EAST PORT
  int     east_beat = 0;
  int     blocks_out = 0;
  longint last_beat_cycle[$];

  always @(posedge clk_core) begin
    if (e_cell_tvalid && e_cell_tready) begin
      if (e_cell_tuser != {10'(blocks_out), 6'(PIPE)}) begin
        error($sformatf("block %0d leaves with e_cell_tuser %04h", blocks_out, e_cell_tuser));
      end
      if (blocks_out < 4 && e_cell_tdata != out_words[blocks_out][east_beat]) begin
        error($sformatf("block %0d beat %0d is %08h, expected %08h", blocks_out, east_beat, e_cell_tdata,
                        out_words[blocks_out][east_beat]));
      end
      if (e_cell_tlast != (east_beat == BEATS - 1)) begin
        error($sformatf("block %0d beat %0d has e_cell_tlast %b", blocks_out, east_beat, e_cell_tlast));
      end
      if (east_beat == BEATS - 1) begin
        last_beat_cycle.push_back(cycle);
        blocks_out++;
        east_beat = 0;
      end else begin
        east_beat++;
      end
    end
  end

  // CELL WRITER INTAKE
  // Seen inside the block to name the cause: for each block, when its frame buffer filled, when the bit
  // interleaver's drain started and when the cell writer took its first and last cells.
  longint fill_done_cycle[$];
  longint drain_start_cycle[$];
  longint first_cell_cycle[$];
  longint last_cell_cycle[$];

  always @(posedge clk_core) begin
    if (dut.fill_done) begin
      fill_done_cycle.push_back(cycle);
    end
    if (dut.u_bil.drain_start) begin
      drain_start_cycle.push_back(cycle);
    end
    if (dut.cell_valid && dut.cell_ready && dut.cell_first) begin
      first_cell_cycle.push_back(cycle);
    end
    if (dut.cell_valid && dut.cell_ready && dut.cell_last) begin
      last_cell_cycle.push_back(cycle);
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (cycle > limit) begin
      $fatal(1, "FAIL bank_rate_tb: watchdog at cycle %0d with %0d of %0d blocks out, %0d requests", cycle,
             blocks_out, blocks, requests);
    end
  end

  // SEQUENCE
  initial begin
    int     ncells;
    int     period;
    int     measured;
    int     wanted;
    real    stated_rate;
    string  intervals;
    string  writes;
    string  gaps;
    string  waits;

    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("constellation=%d", constellation));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("stated=%s", stated));
    void'($value$plusargs("limit=%d", limit));
    if (!(constellation inside {[0:3]}) || !(rate inside {[0:5]})) begin
      $fatal(1, "FAIL bank_rate_tb: +constellation=0..3 and +rate=0..5 are required");
    end
    if (stated == "") begin
      $fatal(1, "FAIL bank_rate_tb: no +stated figure to hold the %s rate to", names[constellation]);
    end
    stated_rate = stated.atoreal();
    if (stated_rate <= 0.0 || stated_rate > 1.0) begin
      $fatal(1, "FAIL bank_rate_tb: +stated=%s is no figure of cells per cycle", stated);
    end
    ncells = int'(ncells_of(2'(constellation)));

    read_hex($sformatf("%s/in_%0d_0.hex", vectors, rate), beats_of(rate), in_words);
    for (int r = 0; r < 4; r++) begin
      read_hex($sformatf("%s/out_%0d_%0d_%0d_0.hex", vectors, rate, constellation, r), BEATS, out_words[r]);
    end

    // Reset and context
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    write_reg(12'h100 + 12'(8 * PIPE), {6'd0, 10'(blocks), 2'd0, 2'(constellation), 1'b0, 3'(rate), 8'd1});
    write_reg(12'h104 + 12'(8 * PIPE), 32'd8);

    // The parity memories are cleared for 240 cycles after the reset.
    repeat (300) @(posedge clk_core);
    @(negedge clk_core);
    fs_strobe = 4'b0001;
    @(negedge clk_core);
    fs_strobe = 4'b0000;

    wait (blocks_out == blocks);
    repeat (100) @(posedge clk_core);
    if (requests != blocks) begin
      error($sformatf("%0d requests for %0d blocks", requests, blocks));
    end

    // Period and cause
    period = 0;
    intervals = "";
    for (int i = 1; i < blocks; i++) begin
      int interval;
      interval = int'(last_beat_cycle[i] - last_beat_cycle[i - 1]);
      intervals = {intervals, $sformatf(" %0d", interval)};
      if (i > first_timed && interval > period) begin
        period = interval;
      end
    end
    writes = "";
    gaps = "";
    waits = "";
    for (int i = 0; i < blocks; i++) begin
      writes = {writes, $sformatf(" %0d", last_cell_cycle[i] - first_cell_cycle[i] + 1)};
    end
    for (int i = 1; i < blocks; i++) begin
      gaps = {gaps, $sformatf(" %0d", first_cell_cycle[i] - last_cell_cycle[i - 1] - 1)};
      waits = {waits, $sformatf(" %0d", drain_start_cycle[i] - fill_done_cycle[i] - 1)};
    end

    $display("bank_rate_tb: %s rate code %0d, %0d blocks of %0d cells, NUM_PIPES %0d", names[constellation], rate,
             blocks, ncells, NUM_PIPES);
    $display("bank_rate_tb: intervals between last beats%s; period %0d cycles over blocks %0d to %0d", intervals,
             period, first_timed + 1, blocks);
    $display("bank_rate_tb: cell write from first to last cell%s cycles", writes);
    $display("bank_rate_tb: cell writer idle between blocks%s cycles; frame buffer full before its drain%s cycles",
             gaps, waits);
    $display("FIGURE bank_period_%s %0d", names[constellation], period);
    $display("FIGURE bank_rate_%s %.4f", names[constellation], real'(ncells) / real'(period));

    // Compared at the four decimals that the documents give
    measured = int'(real'(ncells) / real'(period) * 10000.0);
    wanted = int'(stated_rate * 10000.0);
    if (measured < wanted) begin
      $display("FAIL bank_rate_tb: %s takes %.4f cells per cycle, below the stated %s", names[constellation],
               real'(ncells) / real'(period), stated);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL bank_rate_tb: %0d errors", errors);
    end
    $display("PASS bank_rate_tb %s", names[constellation]);
    $finish;
  end

endmodule
