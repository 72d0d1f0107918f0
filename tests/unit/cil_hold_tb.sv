// Hold test of the cell interleaver: cell_advance forced low, every block checked against the model.
module cil_hold_tb;
  import bicm_pkg::*;

  localparam int BEATS = 507;
  localparam int BANKS = 6;

  // SETTINGS
  string  plan_file = "build/units/cil_plan.txt";
  int     hold_percent = 0;   // chance that a hold starts in a free cycle
  int     hold_period = 0;    // fixed pattern of hold_length low cycles in every hold_period
  int     hold_length = 0;
  int     gap_percent = 10;   // cycles without a cell offered
  int     stall_percent = 0;  // cycles with e_cell_tready low
  int     seed = 1;
  int     expect_bypass = 0;  // every bypass distance must be used
  int     expect_rate = 0;    // bank rate measured at every constellation
  longint limit = 2_000_000;  // watchdog, in cycles

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        cell_valid = 1'b0;
  logic        cell_ready;
  logic        cell_first = 1'b0;
  logic        cell_last = 1'b0;
  logic [7:0]  cell_data = '0;
  desc_t       cell_desc = '0;
  logic [31:0] e_cell_tdata;
  logic        e_cell_tvalid;
  logic        e_cell_tready = 1'b0;
  logic        e_cell_tlast;
  logic [15:0] e_cell_tuser;
  logic        bank_freed;
  logic [2:0]  banks_full;
  logic        ev_block_out;

  bicm_cil #(.NUM_PIPES(32)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_async_n   (rst_n),
    .sram_off      (1'b0),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .cell_first    (cell_first),
    .cell_last     (cell_last),
    .cell_data     (cell_data),
    .cell_desc     (cell_desc),
    .e_cell_tdata  (e_cell_tdata),
    .e_cell_tvalid (e_cell_tvalid),
    .e_cell_tready (e_cell_tready),
    .e_cell_tlast  (e_cell_tlast),
    .e_cell_tuser  (e_cell_tuser),
    .bank_freed    (bank_freed),
    .banks_full    (banks_full),
    .ev_block_out  (ev_block_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // PLAN AND MODEL DUMPS
  int          block_count = 0;
  int          block_pipe[$];
  int          block_constellation[$];
  int          block_index[$];
  int          block_cells[$];
  logic [15:0] block_user[$];
  int          cell_start[$];
  logic [7:0]  cells[$];
  logic [31:0] words[$];

  task automatic read_hex(input string name, input int expected, inout logic [31:0] values[$]);
    int          file;
    int          count;
    logic [31:0] value;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cil_hold_tb: cannot open %s", name);
    end
    count = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      values.push_back(value);
      count++;
    end
    $fclose(file);
    if (count != expected) begin
      $fatal(1, "FAIL cil_hold_tb: %s holds %0d values, %0d expected", name, count, expected);
    end
  endtask

  task automatic load_plan();
    int          file;
    int          pipe;
    int          constellation;
    int          index;
    int          ncells;
    logic [15:0] user;
    string       folder;
    logic [31:0] values[$];
    file = $fopen(plan_file, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cil_hold_tb: cannot open %s", plan_file);
    end
    while ($fscanf(file, "%d %d %d %d %h %s", pipe, constellation, index, ncells, user, folder) == 6) begin
      block_pipe.push_back(pipe);
      block_constellation.push_back(constellation);
      block_index.push_back(index);
      block_cells.push_back(ncells);
      block_user.push_back(user);
      cell_start.push_back(cells.size());
      values = {};
      read_hex({folder, "/cells.hex"}, ncells, values);
      foreach (values[i]) begin
        cells.push_back(values[i][7:0]);
      end
      values = {};
      read_hex({folder, "/out.hex"}, BEATS, values);
      foreach (values[i]) begin
        words.push_back(values[i]);
      end
      block_count++;
    end
    $fclose(file);
    for (int code = 0; code < 4; code++) begin
      if (!(code inside {block_constellation})) begin
        $fatal(1, "FAIL cil_hold_tb: no block at constellation %0d in %s", code, plan_file);
      end
    end
  endtask

  // HOLDS
  // The force is applied and released at the falling edge, so every rising edge sees one settled value.
  logic hold_now = 1'b0;
  int   hold_left = 0;
  int   hold_cycles = 0;       // rising edges with the net forced low
  int   hold_effective = 0;    // of those, edges at which a waiting cell would have been taken

  function automatic int hold_draw();
    int choice;
    choice = $urandom_range(99);
    if (choice < 75) begin
      return 1;
    end else if (choice < 97) begin
      return $urandom_range(8, 2);
    end
    return $urandom_range(300, 20);
  endfunction

  always @(negedge clk) begin
    logic hold;
    hold = 1'b0;
    if (rst_n) begin
      if (hold_period > 0) begin
        hold = (cycle % longint'(hold_period)) < longint'(hold_length);
      end else if (hold_left > 0) begin
        hold = 1'b1;
        hold_left <= hold_left - 1;
      end else if ($urandom_range(99) < hold_percent) begin
        hold = 1'b1;
        hold_left <= hold_draw() - 1;
      end
    end
    if (hold) begin
      force u_dut.u_writer.cell_advance = 1'b0;
    end else begin
      release u_dut.u_writer.cell_advance;
    end
    hold_now <= hold;
  end

  always @(posedge clk) begin
    if (hold_now) begin
      hold_cycles++;
      if (cell_valid && !u_dut.u_writer.second_pending) begin
        hold_effective++;
      end
      if (cell_ready) begin
        error("cell_ready high while cell_advance is forced low");
      end
    end
  end

  // EAST PORT READY
  always @(negedge clk) begin
    e_cell_tready <= rst_n && ($urandom_range(99) >= stall_percent);
  end

  // CELL DRIVER
  // A block starts only when one of the six banks is free, as the scheduler's reservation count allows.
  int reserved = 0;
  int sent_blocks = 0;

  task automatic send_block(input int block);
    while (reserved >= BANKS) begin
      @(negedge clk);
    end
    reserved++;
    for (int i = 0; i < block_cells[block]; i++) begin
      @(negedge clk);
      while ($urandom_range(99) < gap_percent) begin
        cell_valid = 1'b0;
        @(negedge clk);
      end
      cell_valid = 1'b1;
      cell_first = (i == 0);
      cell_last = (i == block_cells[block] - 1);
      cell_data = cells[cell_start[block] + i];
      cell_desc.pipe = 6'(block_pipe[block]);
      cell_desc.rate = RATE_3_4;
      cell_desc.constellation = 2'(block_constellation[block]);
      cell_desc.block = 10'(block_index[block]);

      // Taken at the next rising edge once cell_ready is seen high shortly before it.
      #4;
      while (!cell_ready) begin
        @(negedge clk);
        #4;
      end
    end
    sent_blocks = block + 1;
  endtask

  // EAST PORT MONITOR
  int          beat = 0;
  int          blocks_out = 0;
  int          freed_pulses = 0;
  int          words_checked = 0;
  int          bypass_hits[3] = '{0, 0, 0};
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data;
  logic        last_tlast;
  logic [15:0] last_user;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bank_freed) begin
        freed_pulses++;
        reserved--;
      end
      if (bank_freed != ev_block_out) begin
        error("bank_freed and ev_block_out differ");
      end

      // Held beat and burst
      if (last_valid && !last_ready && (!e_cell_tvalid || e_cell_tdata !== last_data || e_cell_tlast !== last_tlast
          || e_cell_tuser !== last_user)) begin
        error("east beat changed while e_cell_tready was low");
      end
      if (beat != 0 && !e_cell_tvalid) begin
        error($sformatf("e_cell_tvalid fell inside a burst at beat %0d", beat));
      end

      // Beat against the model
      if (e_cell_tvalid && e_cell_tready) begin
        if (blocks_out >= block_count) begin
          error("beat after the last block");
        end else begin
          if (beat == 0 && sent_blocks <= blocks_out) begin
            error($sformatf("block %0d leaves before its last cell was taken", blocks_out));
          end
          if (e_cell_tdata !== words[blocks_out * BEATS + beat]) begin
            error($sformatf("block %0d beat %0d: %08x, model %08x", blocks_out, beat, e_cell_tdata,
                            words[blocks_out * BEATS + beat]));
          end
          if (e_cell_tuser !== block_user[blocks_out]) begin
            error($sformatf("block %0d: tuser %04x, model %04x", blocks_out, e_cell_tuser, block_user[blocks_out]));
          end
          if (e_cell_tlast !== (beat == BEATS - 1)) begin
            error($sformatf("block %0d beat %0d: tlast %0b", blocks_out, beat, e_cell_tlast));
          end
          words_checked++;
          if (beat == BEATS - 1) begin
            beat = 0;
            blocks_out++;
          end else begin
            beat++;
          end
        end
      end
      last_valid <= e_cell_tvalid;
      last_ready <= e_cell_tready;
      last_data <= e_cell_tdata;
      last_tlast <= e_cell_tlast;
      last_user <= e_cell_tuser;

      // Bypass use by distance of the write in flight
      if (u_dut.u_writer.merge_valid && u_dut.u_writer.merge_op.read) begin
        for (int k = 0; k < 3; k++) begin
          if (u_dut.u_writer.merge_hit[k]) begin
            bypass_hits[k]++;
          end
        end
      end
    end
  end

  // BANK RATE
  // A block counts only if a cell was offered and cell_advance was free in every cycle from its first
  // take to its last, so the figure is the writer's own rate and not the driver's.
  string  rate_names[4] = '{"qpsk", "16qam", "64qam", "256qam"};
  longint rate_cells[4] = '{0, 0, 0, 0};
  longint rate_cycles[4] = '{0, 0, 0, 0};
  int     rate_blocks[4] = '{0, 0, 0, 0};
  int     rate_left_out = 0;    // blocks with a hold or an input gap
  logic   window_open = 1'b0;
  logic   window_clean = 1'b0;
  longint window_start = 0;
  int     window_cells = 0;
  int     window_constellation = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cell_valid && cell_ready && cell_first) begin
        if (window_open) begin
          error("first cell of a block taken before the last cell of the previous one");
        end
        window_open = 1'b1;
        window_clean = 1'b1;
        window_start = cycle;
        window_cells = 0;
        window_constellation = int'(cell_desc.constellation);
      end

      if (window_open) begin
        if (!cell_valid || hold_now) begin
          window_clean = 1'b0;
        end
        if (cell_valid && cell_ready) begin
          window_cells++;
        end
        if (cell_valid && cell_ready && cell_last) begin
          window_open = 1'b0;
          if (window_cells != int'(ncells_of(2'(window_constellation)))) begin
            error($sformatf("%0d cells taken in a %s block", window_cells, rate_names[window_constellation]));
          end else if (window_clean) begin
            rate_cells[window_constellation] += longint'(window_cells);
            rate_cycles[window_constellation] += cycle - window_start + 1;
            rate_blocks[window_constellation]++;
          end else begin
            rate_left_out++;
          end
        end
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > limit) begin
      $fatal(1, "FAIL cil_hold_tb: watchdog at cycle %0d with %0d of %0d blocks out, %0d errors", cycle, blocks_out,
             block_count, errors);
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("plan=%s", plan_file));
    void'($value$plusargs("hold_percent=%d", hold_percent));
    void'($value$plusargs("hold_period=%d", hold_period));
    void'($value$plusargs("hold_length=%d", hold_length));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expect_bypass=%d", expect_bypass));
    void'($value$plusargs("expect_rate=%d", expect_rate));
    void'($value$plusargs("limit=%d", limit));
    void'($urandom(seed));
    load_plan();

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (int block = 0; block < block_count; block++) begin
      send_block(block);
    end
    @(negedge clk);
    cell_valid = 1'b0;
    cell_first = 1'b0;
    cell_last = 1'b0;

    wait (blocks_out == block_count);
    repeat (20) @(posedge clk);

    // Final checks
    if (freed_pulses != block_count) begin
      error($sformatf("%0d bank_freed pulses for %0d blocks", freed_pulses, block_count));
    end
    if (banks_full != 0) begin
      error($sformatf("banks_full is %0d at the end", banks_full));
    end
    if ((hold_percent > 0 || hold_period > 0) && hold_effective == 0) begin
      error("no hold met a cell waiting to be taken");
    end
    if (expect_bypass != 0 && (bypass_hits[0] == 0 || bypass_hits[1] == 0 || bypass_hits[2] == 0)) begin
      error("a bypass distance was never used");
    end
    $display("cil_hold_tb: %0d blocks, %0d beats in %0d cycles, cell_advance forced low at %0d edges %s",
             block_count, words_checked, cycle, hold_cycles, $sformatf("(%0d with a cell waiting)", hold_effective));
    $display("cil_hold_tb: bypass hits at distance 1 %0d, 2 %0d, 3 %0d", bypass_hits[0], bypass_hits[1],
             bypass_hits[2]);
    if (expect_rate != 0) begin
      for (int code = 0; code < 4; code++) begin
        if (rate_blocks[code] == 0) begin
          error($sformatf("no %s block without holds and gaps, so its bank rate is unmeasured", rate_names[code]));
        end else begin
          $display("cil_hold_tb: bank rate at %s, %0d cells in %0d cycles over %0d blocks", rate_names[code],
                   rate_cells[code], rate_cycles[code], rate_blocks[code]);
          $display("FIGURE cil_bank_rate_%s %.4f", rate_names[code],
                   real'(rate_cells[code]) / real'(rate_cycles[code]));
        end
      end
      $display("cil_hold_tb: %0d blocks with a hold or an input gap left out of the bank rate", rate_left_out);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL cil_hold_tb: %0d errors", errors);
    end
    $display("PASS cil_hold_tb");
    $finish;
  end

endmodule
