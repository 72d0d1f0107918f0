// Block reset-cut bench: a reset falls inside the cycle of a would-be transfer, or one copy of a
// reset leaves reset one edge after the other.
module reset_cut_tb
  import bicm_pkg::*;
#(
  parameter int NUM_PIPES = 32
);

  localparam int  BEATS = 507;
  localparam int  PIPE = 5;
  localparam real CORE_HALF = 6.076;
  localparam real CFG_PERIOD = 4.0 * CORE_HALF;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_CNT_BLOCKS = 12'h010;
  localparam logic [11:0] ADDRESS_CNT_TDEST = 12'h014;
  localparam logic [11:0] ADDRESS_CNT_SHORT = 12'h018;
  localparam logic [11:0] ADDRESS_CNT_LONG = 12'h01C;
  localparam logic [11:0] ADDRESS_CNT_UNFINISHED = 12'h020;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h100 + 12'(8 * PIPE);
  localparam logic [11:0] ADDRESS_DEADLINE = 12'h104 + 12'(8 * PIPE);

  localparam logic [31:0] ID_VALUE = {16'h4243, 8'h01, 8'(NUM_PIPES)};
  localparam int          RESPONSE_WINDOW = 20;  // clk_cfg cycles after a release

  // SETTINGS
  string  case_name = "";
  string  cut_phase = "first";  // half of the clk_cfg ready cycle in which rst_cfg_n falls
  int     read_lead = 2;        // core cycles before the cut at which ARVALID rises
  int     constellation = 3;
  int     rate = 5;
  longint limit = 60_000;       // watchdog, in cycles
  string  late = "none";        // copy released one edge late: none, async or sync

  // CLOCKS
  // clk_cfg is clk_core divided by two, with its rising edges on clk_core's.
  logic   clk_core = 1'b0;
  logic   clk_cfg = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CORE_HALF);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_HALF);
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
  logic        w_req_ready = 1'b1;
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

  // FAILURES
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL reset_cut_tb %s: cycle %0d: %s", case_name, cycle, message);
    end
  endfunction

  // RELEASE AT AN EDGE
  // Each copy of a reset leaves reset only at a rising edge of its clock, even though the
  // pins rise between edges. A forced late release is exempt, since the force ends after
  // the edge.
  realtime core_edge_time = 0.0;
  realtime cfg_edge_time = 0.0;

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_cfg) cfg_edge_time = $realtime;

  always @(posedge dut.rst_core_async_n or posedge dut.rst_core_sync_n) begin
    if (late == "none" && $realtime != core_edge_time) begin
      fail($sformatf("a copy of rst_core_n left reset at %0.3f ns, between clk_core edges", $realtime));
    end
  end

  always @(posedge dut.rst_cfg_async_n or posedge dut.rst_cfg_sync_n) begin
    if (late == "none" && $realtime != cfg_edge_time) begin
      fail($sformatf("a copy of rst_cfg_n left reset at %0.3f ns, between clk_cfg edges", $realtime));
    end
  end

  function automatic int beats_of(input int code);
    return (int'(kbch_of(3'(code))) + 31) / 32;
  endfunction

  // AXI4-LITE SCOREBOARD
  // Counted at each clk_cfg edge from the pins. A response is held against the transfers of
  // earlier edges only, so one that rises with its own transfer counts as unanswered. The slave
  // is in reset while rst_cfg_n is low and for the synchronizer's two edges after it rises.
  int          cfg_edge = 0;
  int          cfg_settle = 0;
  int          writes = 0;
  int          write_edge = 0;
  int          write_responses = 0;
  int          write_response_edge = 0;  // edge at which the last BVALID rose
  logic [1:0]  write_response = '0;
  int          reads = 0;
  int          read_edge = 0;
  int          read_responses = 0;
  int          read_response_edge = 0;   // edge at which the last RVALID rose
  longint      read_response_cycle = 0;  // core cycle that this edge ends
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;
  logic        bvalid_before = 1'b0;
  logic        rvalid_before = 1'b0;
  longint      cycle_before = 0;

  // The reset pin and its two copies as the flops see them, and the first edge after each was
  // low at which each is seen high.
  logic        cfg_pin_before = 1'b0;
  logic        cfg_async_before = 1'b0;
  logic        cfg_sync_before = 1'b0;
  longint      cfg_pin_edge = 0;
  longint      cfg_async_edge = 0;
  longint      cfg_sync_edge = 0;

  always @(posedge clk_cfg) begin
    logic in_reset;
    logic address_transfer;
    logic data_transfer;
    logic read_transfer;

    cfg_edge++;
    in_reset = !rst_cfg_n || cfg_settle < 2;
    address_transfer = s_axil_awvalid && s_axil_awready;
    data_transfer = s_axil_wvalid && s_axil_wready;
    read_transfer = s_axil_arvalid && s_axil_arready;

    if (in_reset && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      fail($sformatf("AXI4-Lite readies or responses high at clk_cfg edge %0d in reset (AW %b W %b AR %b B %b R %b)",
                     cfg_edge, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end

    if (!(cfg_async_before && cfg_sync_before) &&
        (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      fail($sformatf("AXI4-Lite readies or responses high at clk_cfg edge %0d, a copy of rst_cfg_n was low at the edge before (async %b sync %b; AW %b W %b AR %b B %b R %b)",
                     cfg_edge, cfg_async_before, cfg_sync_before, s_axil_awready, s_axil_wready, s_axil_arready,
                     s_axil_bvalid, s_axil_rvalid));
    end
    if (rst_cfg_n && !cfg_pin_before) begin
      cfg_pin_edge = longint'(cfg_edge);
    end
    if (dut.rst_cfg_async_n && !cfg_async_before) begin
      cfg_async_edge = longint'(cfg_edge);
    end
    if (dut.rst_cfg_sync_n && !cfg_sync_before) begin
      cfg_sync_edge = longint'(cfg_edge);
    end

    // Responses
    if (s_axil_bvalid && write_responses >= writes) begin
      fail($sformatf("BVALID at clk_cfg edge %0d answers no write transfer (%0d writes, %0d responses)", cfg_edge,
                     writes, write_responses));
    end
    if (s_axil_bvalid && !bvalid_before) begin
      write_response_edge = cfg_edge - 1;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      write_responses++;
      write_response = s_axil_bresp;
    end
    if (s_axil_rvalid && read_responses >= reads) begin
      fail($sformatf("RVALID at clk_cfg edge %0d answers no read transfer (%0d reads, %0d responses)", cfg_edge,
                     reads, read_responses));
    end
    if (s_axil_rvalid && !rvalid_before) begin
      read_response_edge = cfg_edge - 1;
      read_response_cycle = cycle_before;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      read_responses++;
      read_data = s_axil_rdata;
      read_response = s_axil_rresp;
    end

    // Transfers
    if (address_transfer != data_transfer) begin
      fail($sformatf("write address and data transfer apart at clk_cfg edge %0d", cfg_edge));
    end
    if (address_transfer && data_transfer) begin
      writes++;
      write_edge = cfg_edge;
    end
    if (read_transfer) begin
      reads++;
      read_edge = cfg_edge;
    end

    bvalid_before = s_axil_bvalid;
    rvalid_before = s_axil_rvalid;
    cycle_before = cycle;
    cfg_pin_before = rst_cfg_n;
    cfg_async_before = dut.rst_cfg_async_n;
    cfg_sync_before = dut.rst_cfg_sync_n;
    cfg_settle = !rst_cfg_n ? 0 : cfg_settle < 2 ? cfg_settle + 1 : 2;
  end

  // CORE SCOREBOARD
  // The core ports are in reset while rst_core_n is low and for two clk_core edges after it rises.
  // Mode adaptation and the frame builder are reset with the core. With offer_west, beat 0 of the
  // next frame waits on the west pins between frames and through a reset. Edges are counted by
  // cycle, which this block sees before the edge updates it.
  int     core_settle = 0;
  int     requests = 0;
  int     frames_queued = 0;
  int     beat = 0;
  int     beats_in = 0;
  int     east_beat = 0;
  int     east_transfers = 0;
  int     blocks_out = 0;
  longint last_beat_cycle = 0;
  logic [15:0] last_block_user = '0;
  logic   offer_west = 1'b0;
  logic   core_pin_before = 1'b0;
  logic   core_async_before = 1'b0;
  logic   core_sync_before = 1'b0;
  longint core_pin_edge = 0;
  longint core_async_edge = 0;
  longint core_sync_edge = 0;

  always @(posedge clk_core) begin
    logic in_reset;

    in_reset = !rst_core_n || core_settle < 2;
    if (in_reset && (w_bb_tready || w_req_valid || e_cell_tvalid)) begin
      fail($sformatf("core handshake outputs high in reset (w_bb_tready %b, w_req_valid %b, e_cell_tvalid %b)",
                     w_bb_tready, w_req_valid, e_cell_tvalid));
    end

    if (!(core_async_before && core_sync_before) && (w_bb_tready || w_req_valid || e_cell_tvalid)) begin
      fail($sformatf("core handshake outputs high, a copy of rst_core_n was low at the edge before (async %b sync %b; w_bb_tready %b, w_req_valid %b, e_cell_tvalid %b)",
                     core_async_before, core_sync_before, w_bb_tready, w_req_valid, e_cell_tvalid));
    end
    if (rst_core_n && !core_pin_before) begin
      core_pin_edge = cycle;
    end
    if (dut.rst_core_async_n && !core_async_before) begin
      core_async_edge = cycle;
    end
    if (dut.rst_core_sync_n && !core_sync_before) begin
      core_sync_edge = cycle;
    end
    core_pin_before = rst_core_n;
    core_async_before = dut.rst_core_async_n;
    core_sync_before = dut.rst_core_sync_n;

    // Requests and baseband frames
    if (w_req_valid && w_req_ready) begin
      if (int'(w_req_pipe) != PIPE) begin
        fail($sformatf("request for pipe %0d", w_req_pipe));
      end
      requests++;
      frames_queued++;
    end
    if (w_bb_tvalid && w_bb_tready) begin
      if (frames_queued <= 0) begin
        fail($sformatf("a west beat transfers with no request open (%0d requests)", requests));
      end
      beats_in++;
      if (beat == beats_of(rate) - 1) begin
        beat = 0;
        frames_queued--;
      end else begin
        beat++;
      end
    end
    if (!rst_core_n) begin
      frames_queued = 0;
      beat = 0;
    end
    w_bb_tvalid <= frames_queued > 0 || offer_west;
    w_bb_tdata <= 32'(beat) * 32'h9E37_79B9;
    w_bb_tlast <= beat == beats_of(rate) - 1;
    w_bb_tdest <= 6'(PIPE);

    // Cells out
    if (e_cell_tvalid && e_cell_tready) begin
      east_transfers++;
      if (e_cell_tuser[5:0] != 6'(PIPE)) begin
        fail($sformatf("beat %0d leaves with e_cell_tuser %04h", east_beat, e_cell_tuser));
      end
      if (e_cell_tlast != (east_beat == BEATS - 1)) begin
        fail($sformatf("beat %0d has e_cell_tlast %b", east_beat, e_cell_tlast));
      end
      if (east_beat == BEATS - 1) begin
        blocks_out++;
        last_beat_cycle = cycle;
        last_block_user = e_cell_tuser;
        east_beat = 0;
      end else begin
        east_beat++;
      end
    end
    if (!rst_core_n) begin
      east_beat = 0;
    end

    core_settle = !rst_core_n ? 0 : core_settle < 2 ? core_settle + 1 : 2;
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (cycle > limit) begin
      $display("FAIL reset_cut_tb %s: watchdog at cycle %0d, %0d blocks out, %0d requests", case_name, cycle,
               blocks_out, requests);
      $fatal(1, "FAIL reset_cut_tb %s: watchdog", case_name);
    end
  end

  // REGISTER ACCESS
  // Inputs change at clk_core's falling edge, and each valid falls after its transfer.
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    int transfers;
    int responses;

    transfers = writes;
    responses = write_responses;
    @(negedge clk_core);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    wait (writes > transfers);
    @(negedge clk_core);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait (write_responses > responses);
    if (write_response != 2'b00) begin
      fail($sformatf("write of %03h answered %b", address, write_response));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    int transfers;
    int responses;

    transfers = reads;
    responses = read_responses;
    @(negedge clk_core);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    wait (reads > transfers);
    @(negedge clk_core);
    s_axil_arvalid = 1'b0;
    wait (read_responses > responses);
    if (read_response != 2'b00) begin
      fail($sformatf("read of %03h answered %b", address, read_response));
    end
    value = read_data;
  endtask

  task automatic expect_reg(input logic [11:0] address, input string name, input logic [31:0] expected);
    logic [31:0] value;

    read_reg(address, value);
    $display("reset_cut_tb: %s: %s reads %0d", case_name, name, value);
    if (value != expected) begin
      fail($sformatf("%s reads %0d, %0d expected", name, value, expected));
    end
  endtask

  // FRAMES
  // One pipe on multiplex 0, started by one strobe once the parity memories are cleared.
  task automatic start_frame(input int blocks);
    write_reg(ADDRESS_CONFIG, {6'd0, 10'(blocks), 2'd0, 2'(constellation), 1'b0, 3'(rate), 8'd1});
    write_reg(ADDRESS_DEADLINE, 32'd8);
    repeat (300) @(posedge clk_core);
    @(negedge clk_core);
    fs_strobe = 4'b0001;
    @(negedge clk_core);
    fs_strobe = 4'b0000;
  endtask

  task automatic release_resets();
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
  endtask

  // LATE RELEASE
  // Stands in for a first stage that settles one edge late: the late copy's net is held low from
  // the pin's release, while it is low anyway, to 1 ns after the edge that follows the one at
  // which its synchronizer releases it. Every load then sees that copy leave reset one edge late.
  task automatic clock_edge(input string domain);
    if (domain == "cfg") begin
      @(posedge clk_cfg);
    end else begin
      @(posedge clk_core);
    end
    #1;
  endtask

  function automatic logic synchronizer_out(input string domain);
    case ({domain, " ", late})
      "cfg async": return dut.u_rst_cfg_async.stages[1];
      "cfg sync": return dut.u_rst_cfg_sync.stages[1];
      "core async": return dut.u_rst_core_async.stages[1];
      default: return dut.u_rst_core_sync.stages[1];
    endcase
  endfunction

  task automatic hold_late_copy(input string domain);
    if (late == "none") begin
      return;
    end

    case ({domain, " ", late})
      "cfg async": force dut.rst_cfg_async_n = 1'b0;
      "cfg sync": force dut.rst_cfg_sync_n = 1'b0;
      "core async": force dut.rst_core_async_n = 1'b0;
      default: force dut.rst_core_sync_n = 1'b0;
    endcase

    do clock_edge(domain); while (!synchronizer_out(domain));
    clock_edge(domain);

    case ({domain, " ", late})
      "cfg async": release dut.rst_cfg_async_n;
      "cfg sync": release dut.rst_cfg_sync_n;
      "core async": release dut.rst_core_async_n;
      default: release dut.rst_core_sync_n;
    endcase
  endtask

  // Raises the pin at a falling clk_core edge with the late copy held.
  task automatic release_pin(input string domain);
    @(negedge clk_core);
    fork
      hold_late_copy(domain);
    join_none
    if (domain == "cfg") begin
      rst_cfg_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
    end
  endtask

  // Each copy is seen high two edges after the pin, the late one three.
  task automatic check_copies(input string domain, input longint pin_edge, input longint async_edge,
                              input longint sync_edge);
    longint async_after;
    longint sync_after;
    longint async_expected;
    longint sync_expected;

    async_after = async_edge - pin_edge;
    sync_after = sync_edge - pin_edge;
    async_expected = late == "async" ? 3 : 2;
    sync_expected = late == "sync" ? 3 : 2;
    $display("reset_cut_tb: %s: rst_%s_n seen high at edge %0d, the async copy %0d edges later, the sync copy %0d",
             case_name, domain, pin_edge, async_after, sync_after);
    if (async_after != async_expected || sync_after != sync_expected) begin
      fail($sformatf("the copies of rst_%s_n are seen high %0d and %0d edges after the pin, %0d and %0d expected",
                     domain, async_after, sync_after, async_expected, sync_expected));
    end
  endtask

  // SECOND BLOCK
  // One more block through the east pins after a core reset.
  task automatic second_block();
    start_frame(1);
    wait (blocks_out == 2);
    repeat (8) @(posedge clk_cfg);
    $display("reset_cut_tb: %s: block after the reset leaves at cycle %0d with e_cell_tuser %04h", case_name,
             last_beat_cycle, last_block_user);
    if (last_block_user != {10'd0, 6'(PIPE)}) begin
      fail($sformatf("block after the reset leaves with e_cell_tuser %04h", last_block_user));
    end
  endtask

  // CFG CUT
  // The counter clear reaches its ready cycle (clk_cfg cycle 1) and rst_cfg_n falls inside it. The
  // write and a read of CNT_BLOCKS are held through the reset and transfer together after it.
  task automatic cfg_cut();
    logic [31:0] value;
    realtime     cycle_start;
    realtime     cut_delay;
    int          first_write;
    int          first_write_response;
    int          first_read;
    int          first_read_response;
    int          release_edge;
    int          expected;

    if (cut_phase != "first" && cut_phase != "second") begin
      $fatal(1, "FAIL reset_cut_tb %s: +cut_phase=first or second, not %s", case_name, cut_phase);
    end

    release_resets();
    start_frame(2);
    // The frame holds two blocks, so traffic stops after them.
    do begin
      repeat (256) @(posedge clk_core);
      read_reg(ADDRESS_CNT_BLOCKS, value);
    end while (value < 2);
    $display("reset_cut_tb: %s: CNT_BLOCKS reads %0d at cycle %0d, %0d blocks out at the pins", case_name, value,
             cycle, blocks_out);
    if (value != 2 || blocks_out != 2) begin
      $fatal(1, "FAIL reset_cut_tb %s: CNT_BLOCKS %0d with %0d blocks out, 2 expected", case_name, value,
             blocks_out);
    end
    repeat (8) @(posedge clk_cfg);

    first_write = writes;
    first_write_response = write_responses;
    first_read = reads;
    first_read_response = read_responses;

    // Cycle 0
    @(posedge clk_cfg);
    @(negedge clk_core);
    s_axil_awaddr = ADDRESS_CONTROL;
    s_axil_wdata = 32'd1;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;

    // Cycle 1
    @(posedge clk_cfg);
    cycle_start = $realtime;
    #1;
    if (!(s_axil_awready && s_axil_wready)) begin
      $fatal(1, "FAIL reset_cut_tb %s: AWREADY %b WREADY %b in clk_cfg cycle 1, both high expected", case_name,
             s_axil_awready, s_axil_wready);
    end
    if (cut_phase == "first") begin
      #4;
    end else begin
      #18;
    end
    rst_cfg_n = 1'b0;
    cut_delay = $realtime - cycle_start;

    fork
      begin
        #(4.0 * CFG_PERIOD);
        rst_cfg_n = 1'b1;
      end
      begin
        @(posedge clk_cfg);
        #1;
        if (writes != first_write) begin
          fail("the pins show a write transfer at the edge ending clk_cfg cycle 1");
        end
        @(posedge clk_cfg);
        @(negedge clk_core);
        s_axil_araddr = ADDRESS_CNT_BLOCKS;
        s_axil_arvalid = 1'b1;
      end
    join
    release_edge = cfg_edge;

    fork
      begin
        wait (writes > first_write);
        @(negedge clk_core);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      begin
        wait (reads > first_read);
        @(negedge clk_core);
        s_axil_arvalid = 1'b0;
      end
    join
    wait (write_responses > first_write_response && read_responses > first_read_response);
    repeat (8) @(posedge clk_cfg);

    $display("reset_cut_tb: %s: rst_cfg_n low %.3f ns into clk_cfg cycle 1 for four cycles", case_name,
             cut_delay);
    $display("reset_cut_tb: %s: after the release %0d write transfers, %0d write responses, %0d read transfers, %0d read responses",
             case_name, writes - first_write, write_responses - first_write_response, reads - first_read,
             read_responses - first_read_response);
    $display("reset_cut_tb: %s: write transfer at edge %0d after the release, BVALID rises at %0d, RVALID at %0d",
             case_name, write_edge - release_edge, write_response_edge - release_edge,
             read_response_edge - release_edge);
    $display("reset_cut_tb: %s: the held read of CNT_BLOCKS returns %0d", case_name, read_data);

    if (writes - first_write != 1 || write_responses - first_write_response != 1) begin
      fail($sformatf("%0d write transfers and %0d write responses from the cut, one each expected",
                     writes - first_write, write_responses - first_write_response));
    end
    if (reads - first_read != 1 || read_responses - first_read_response != 1) begin
      fail($sformatf("%0d read transfers and %0d read responses from the cut, one each expected",
                     reads - first_read, read_responses - first_read_response));
    end
    // The synchronizer's two edges, the ready edge and the transfer.
    if (write_edge - release_edge > 4 || read_edge - release_edge > 4) begin
      fail($sformatf("write and read transfer at edges %0d and %0d after the release, by edge 4 expected",
                     write_edge - release_edge, read_edge - release_edge));
    end

    // A clear acts at the core edge after its BVALID edge, so only a later RVALID sees it.
    expected = read_response_edge > write_response_edge ? 0 : 2;
    if (read_data != 32'(expected)) begin
      fail($sformatf("the held read of CNT_BLOCKS returns %0d, %0d expected: the clear acted before its transfer",
                     read_data, expected));
    end

    expect_reg(ADDRESS_CNT_BLOCKS, "CNT_BLOCKS after the clear", 32'd0);
  endtask

  // CORE CUT
  // rst_core_n falls in the cycle in which beat 506 of the second block is on the east pins, a
  // cycle that begins between clk_cfg edges. The read of CNT_BLOCKS then takes RDATA at the
  // clk_cfg edge ending cycle n + 2, the last edge before the counters clear and the only one at
  // which a count of the cut beat can be read. Over +read_lead=0 to 5, ARVALID rising in cycle
  // n - 2 or n - 3 takes RDATA at that edge, n - 4 or n - 5 at the edge ending n, and n - 1 or n
  // at the edge ending n + 4.
  task automatic core_cut();
    logic [31:0] value;
    longint      cut_cycle;
    longint      predicted;
    int          first_transfers;
    int          first_read;
    int          first_read_response;
    int          old_count;

    release_resets();
    start_frame(3);
    wait (blocks_out == 1);
    read_reg(ADDRESS_CNT_BLOCKS, value);
    old_count = int'(value);
    $display("reset_cut_tb: %s: CNT_BLOCKS reads %0d after the first block", case_name, value);
    if (value != 1) begin
      fail($sformatf("CNT_BLOCKS reads %0d after the first block, 1 expected", value));
    end

    // Beat 496 on the pins; one cycle of e_cell_tready low puts beat 506 in a cycle with clk_cfg low.
    do @(negedge clk_core); while (!(e_cell_tvalid && blocks_out == 1 && east_beat == BEATS - 11));
    first_read = reads;
    first_read_response = read_responses;
    predicted = cycle + 10;
    if (clk_cfg) begin
      e_cell_tready = 1'b0;
      @(negedge clk_core);
      e_cell_tready = 1'b1;
      predicted++;
    end
    forever begin
      if (cycle == predicted - longint'(read_lead)) begin
        s_axil_araddr = ADDRESS_CNT_BLOCKS;
        s_axil_arvalid = 1'b1;
      end
      if (cycle == predicted) begin
        break;
      end
      @(negedge clk_core);
    end

    // Cycle n
    if (!(e_cell_tvalid && e_cell_tready && e_cell_tlast && east_beat == BEATS - 1) || clk_cfg) begin
      $fatal(1, "FAIL reset_cut_tb %s: beat %0d, tvalid %b, tlast %b, clk_cfg %b in cycle %0d; beat 506 with clk_cfg low expected",
             case_name, east_beat, e_cell_tvalid, e_cell_tlast, clk_cfg, cycle);
    end
    first_transfers = east_transfers;
    cut_cycle = cycle;
    rst_core_n = 1'b0;

    fork
      begin
        @(posedge clk_core);
        #1;
        if (east_transfers != first_transfers) begin
          fail("the pins show an east transfer at the edge ending cycle n");
        end
        repeat (9) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        wait (reads > first_read);
        @(negedge clk_core);
        s_axil_arvalid = 1'b0;
        wait (read_responses > first_read_response);
      end
    join

    $display("reset_cut_tb: %s: rst_core_n low in cycle n = %0d with beat 506 on the east pins, %0d blocks out at the pins",
             case_name, cut_cycle, blocks_out);
    $display("reset_cut_tb: %s: CNT_BLOCKS read with ARVALID from cycle n - %0d takes RDATA at the edge ending cycle n + %0d: %0d (before the cut %0d)",
             case_name, read_lead, read_response_cycle - cut_cycle, read_data, old_count);
    if (blocks_out != 1) begin
      fail($sformatf("%0d blocks out at the pins, 1 expected", blocks_out));
    end
    if (read_response_cycle != cut_cycle + 2) begin
      fail($sformatf("RDATA taken at the edge ending cycle n + %0d, n + 2 expected", read_response_cycle - cut_cycle));
    end
    if (read_data != 32'(old_count) && read_data != 32'd0) begin
      fail($sformatf("CNT_BLOCKS reads %0d during the reset, %0d or 0 expected: the refused last beat was counted",
                     read_data, old_count));
    end

    // After the reset
    expect_reg(ADDRESS_CNT_BLOCKS, "CNT_BLOCKS after the reset", 32'd0);
    expect_reg(ADDRESS_CNT_TDEST, "CNT_TDEST after the reset", 32'd0);
    expect_reg(ADDRESS_CNT_SHORT, "CNT_SHORT after the reset", 32'd0);
    expect_reg(ADDRESS_CNT_LONG, "CNT_LONG after the reset", 32'd0);
    expect_reg(ADDRESS_CNT_UNFINISHED, "CNT_UNFINISHED after the reset", 32'd0);

    second_block();
    expect_reg(ADDRESS_CNT_BLOCKS, "CNT_BLOCKS after one more block", 32'd1);
  endtask

  // CFG RELEASE
  // A write to CTX_CFG, then in a second reset a read of ID, is held from inside a reset of
  // rst_cfg_n and must transfer once and be answered once after its transfer, within the window.
  task automatic cfg_release();
    logic [31:0] written;
    int          first_write;
    int          first_write_response;
    int          first_read;
    int          first_read_response;
    int          release_edge;

    // 7 blocks, constellation 2, rate 4, multiplex 1, enabled
    written = {6'd0, 10'd7, 2'd0, 2'd2, 1'b0, 3'd4, 2'd0, 2'd1, 3'd0, 1'b1};
    release_resets();

    // Held write
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    repeat (2) @(posedge clk_cfg);
    first_write = writes;
    first_write_response = write_responses;
    @(negedge clk_core);
    s_axil_awaddr = ADDRESS_CONFIG;
    s_axil_wdata = written;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (2) @(posedge clk_cfg);
    release_pin("cfg");
    release_edge = cfg_edge;

    repeat (2 * RESPONSE_WINDOW) begin
      @(negedge clk_core);
      if (writes > first_write) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    check_copies("cfg", cfg_pin_edge, cfg_async_edge, cfg_sync_edge);
    $display("reset_cut_tb: %s: held write of CTX_CFG: %0d write transfers, %0d write responses in %0d clk_cfg cycles after the release",
             case_name, writes - first_write, write_responses - first_write_response, RESPONSE_WINDOW);
    $display("reset_cut_tb: %s: held write of CTX_CFG: %s, %s", case_name,
             writes > first_write ? $sformatf("transfer at edge %0d after the release", write_edge - release_edge) :
                                    "no transfer",
             write_responses > first_write_response ?
                 $sformatf("BVALID rises at edge %0d", write_response_edge - release_edge) : "no BVALID");
    if (writes - first_write != 1 || write_responses - first_write_response != 1) begin
      fail($sformatf("%0d write transfers and %0d write responses from the held write, one each expected",
                     writes - first_write, write_responses - first_write_response));
    end else if (write_response_edge <= write_edge) begin
      fail($sformatf("BVALID rises at edge %0d after the release, before the transfer at edge %0d",
                     write_response_edge - release_edge, write_edge - release_edge));
    end
    expect_reg(ADDRESS_CONFIG, "CTX_CFG after the held write", written);

    // Held read
    @(negedge clk_core);
    rst_cfg_n = 1'b0;
    repeat (2) @(posedge clk_cfg);
    first_read = reads;
    first_read_response = read_responses;
    @(negedge clk_core);
    s_axil_araddr = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    repeat (2) @(posedge clk_cfg);
    release_pin("cfg");
    release_edge = cfg_edge;

    repeat (2 * RESPONSE_WINDOW) begin
      @(negedge clk_core);
      if (reads > first_read) begin
        s_axil_arvalid = 1'b0;
      end
    end
    s_axil_arvalid = 1'b0;

    check_copies("cfg", cfg_pin_edge, cfg_async_edge, cfg_sync_edge);
    $display("reset_cut_tb: %s: held read of ID: %0d read transfers, %0d read responses in %0d clk_cfg cycles after the release",
             case_name, reads - first_read, read_responses - first_read_response, RESPONSE_WINDOW);
    $display("reset_cut_tb: %s: held read of ID: %s, %s", case_name,
             reads > first_read ? $sformatf("transfer at edge %0d after the release", read_edge - release_edge) :
                                  "no transfer",
             read_responses > first_read_response ?
                 $sformatf("RVALID rises at edge %0d and returns %08h", read_response_edge - release_edge, read_data) :
                 "no RVALID");
    if (reads - first_read != 1 || read_responses - first_read_response != 1) begin
      fail($sformatf("%0d read transfers and %0d read responses from the held read, one each expected",
                     reads - first_read, read_responses - first_read_response));
    end else if (read_response_edge <= read_edge) begin
      fail($sformatf("RVALID rises at edge %0d after the release, before the transfer at edge %0d",
                     read_response_edge - release_edge, read_edge - release_edge));
    end else if (read_data != ID_VALUE) begin
      fail($sformatf("the held read of ID returns %08h, %08h expected", read_data, ID_VALUE));
    end
    expect_reg(ADDRESS_CONFIG, "CTX_CFG after the second reset", 32'd0);
  endtask

  // CORE RELEASE
  // After one block, rst_core_n falls with beat 0 of a frame on the west pins, requests and east
  // beats taken at once, and rises with one copy late; one more block must then go through.
  task automatic core_release();
    logic [31:0] value;

    offer_west = 1'b1;
    release_resets();
    start_frame(1);
    wait (blocks_out == 1);
    repeat (8) @(posedge clk_cfg);
    expect_reg(ADDRESS_CNT_BLOCKS, "CNT_BLOCKS after the first block", 32'd1);

    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    if (!(w_bb_tvalid && w_req_ready && e_cell_tready)) begin
      fail($sformatf("w_bb_tvalid %b, w_req_ready %b, e_cell_tready %b in reset, all high expected", w_bb_tvalid,
                     w_req_ready, e_cell_tready));
    end
    release_pin("core");
    repeat (16) @(posedge clk_core);
    check_copies("core", core_pin_edge, core_async_edge, core_sync_edge);
    expect_reg(ADDRESS_CNT_BLOCKS, "CNT_BLOCKS after the reset", 32'd0);

    second_block();
    read_reg(ADDRESS_CNT_BLOCKS, value);
    $display("reset_cut_tb: %s: CNT_BLOCKS after one more block reads %0d, %0d requests", case_name, value,
             requests);
    if (value != 1 || requests != 2) begin
      fail($sformatf("CNT_BLOCKS reads %0d with %0d requests, 1 and 2 expected", value, requests));
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cut_phase=%s", cut_phase));
    void'($value$plusargs("read_lead=%d", read_lead));
    void'($value$plusargs("constellation=%d", constellation));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("late=%s", late));

    if (late != "none" && late != "async" && late != "sync") begin
      $fatal(1, "FAIL reset_cut_tb %s: +late=none, async or sync, not %s", case_name, late);
    end

    if (case_name == "cfg_cut") begin
      cfg_cut();
    end else if (case_name == "core_cut") begin
      core_cut();
    end else if (case_name == "cfg_release") begin
      cfg_release();
    end else if (case_name == "core_release") begin
      core_release();
    end else begin
      $fatal(1, "FAIL reset_cut_tb: +case=cfg_cut, core_cut, cfg_release or core_release, not '%s'", case_name);
    end

    repeat (8) @(posedge clk_cfg);
    if (writes != write_responses || reads != read_responses) begin
      fail($sformatf("%0d writes with %0d responses, %0d reads with %0d responses at the end", writes,
                     write_responses, reads, read_responses));
    end
    $display("reset_cut_tb: %s: %0d cycles, %0d requests, %0d beats in, %0d beats out", case_name, cycle, requests,
             beats_in, east_transfers);
    if (failures != 0) begin
      $fatal(1, "FAIL reset_cut_tb %s: %0d checks failed", case_name, failures);
    end
    $display("PASS reset_cut_tb %s", case_name);
    $finish;
  end

endmodule
