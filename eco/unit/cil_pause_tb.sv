// Pause test of the cell interleaver against the model's cycle schedule.
module cil_pause_tb;
  import bicm_pkg::*;

  localparam int BEATS = 507;

  // SETTINGS
  string  plan_file = "build/bicm_pause/units/cil_pause_plan.txt";
  string  schedule_file = "build/bicm_pause/units/cil_pause_none.txt";
  int     expect_pause = 0;   // every case of the cycle rule must occur
  longint limit = 1_000_000;  // watchdog, in cycles

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        pause = 1'b0;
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
    .pause         (pause),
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
  int          cell_block[$];
  logic [7:0]  cells[$];
  logic [31:0] words[$];

  task automatic read_hex(input string name, input int expected, inout logic [31:0] values[$]);
    int          file;
    int          count;
    logic [31:0] value;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cil_pause_tb: cannot open %s", name);
    end
    count = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      values.push_back(value);
      count++;
    end
    $fclose(file);
    if (count != expected) begin
      $fatal(1, "FAIL cil_pause_tb: %s holds %0d values, %0d expected", name, count, expected);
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
      $fatal(1, "FAIL cil_pause_tb: cannot open %s", plan_file);
    end
    while ($fscanf(file, "%d %d %d %d %h %s", pipe, constellation, index, ncells, user, folder) == 6) begin
      block_pipe.push_back(pipe);
      block_constellation.push_back(constellation);
      block_index.push_back(index);
      block_cells.push_back(ncells);
      block_user.push_back(user);
      values = {};
      read_hex({folder, "/cells.hex"}, ncells, values);
      foreach (values[i]) begin
        cells.push_back(values[i][7:0]);
        cell_block.push_back(block_count);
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
        $fatal(1, "FAIL cil_pause_tb: no block at constellation %0d in %s", code, plan_file);
      end
    end
  endtask

  // SCHEDULE
  // One line per cycle from the cycle in which cell 0 is first offered: the registered pause, whether a
  // cell is taken, whether a word write is issued and whether it is the second write of a straddling cell.
  int   schedule_cycles = 0;
  bit   expect_paused[$];
  bit   expect_take[$];
  bit   expect_issue[$];
  bit   expect_upper[$];

  task automatic load_schedule();
    int file;
    int total;
    int paused;
    int take;
    int issue;
    int upper;
    file = $fopen(schedule_file, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cil_pause_tb: cannot open %s", schedule_file);
    end
    if ($fscanf(file, "cycles %d cells %d\n", schedule_cycles, total) != 2) begin
      $fatal(1, "FAIL cil_pause_tb: %s has no header", schedule_file);
    end
    if (total != cells.size()) begin
      $fatal(1, "FAIL cil_pause_tb: %s covers %0d cells, the plan %0d", schedule_file, total, cells.size());
    end
    while ($fscanf(file, "%d %d %d %d\n", paused, take, issue, upper) == 4) begin
      expect_paused.push_back(paused != 0);
      expect_take.push_back(take != 0);
      expect_issue.push_back(issue != 0);
      expect_upper.push_back(upper != 0);
    end
    $fclose(file);
    if (expect_paused.size() != schedule_cycles) begin
      $fatal(1, "FAIL cil_pause_tb: %s holds %0d of %0d cycles", schedule_file, expect_paused.size(), schedule_cycles);
    end
  endtask

  // DRIVE
  // A cell is offered in every cycle until the last is taken. The pause and the cell of a cycle are set at
  // the falling edge before it. step counts the cycles of the schedule from the first cell offered.
  int step = -1;
  int sent = 0;

  always @(negedge clk) begin
    if (step >= 0) begin
      pause = (step < schedule_cycles) ? expect_paused[step] : 1'b0;
      cell_valid = sent < cells.size();
      if (cell_valid) begin
        cell_first = (sent == 0) || (cell_block[sent] != cell_block[sent - 1]);
        cell_last = (sent == cells.size() - 1) || (cell_block[sent] != cell_block[sent + 1]);
        cell_data = cells[sent];
        cell_desc.pipe = 6'(block_pipe[cell_block[sent]]);
        cell_desc.rate = RATE_3_4;
        cell_desc.constellation = 2'(block_constellation[cell_block[sent]]);
        cell_desc.block = 10'(block_index[cell_block[sent]]);
      end
    end
  end

  // CYCLE RULE
  // The intake and the issue of every cycle against the schedule, with the rule itself asserted as well.
  bit paused_before = 1'b0;
  int held = 0;        // paused cycles with a cell offered, none taken
  int second_held = 0; // second writes issued in a paused cycle
  int resumed = 0;     // cells taken in the first cycle after a pause

  always @(posedge clk) begin
    if (step >= 0) begin
      logic take;
      logic issue;
      logic upper;
      bit   want_take;
      bit   want_issue;
      bit   want_upper;
      take = cell_valid && cell_ready;
      issue = u_dut.u_writer.issue_valid;
      upper = u_dut.u_writer.issue_op.upper;
      want_take = (step < schedule_cycles) && expect_take[step];
      want_issue = (step < schedule_cycles) && expect_issue[step];
      want_upper = (step < schedule_cycles) && expect_upper[step];
      if (pause && take) begin
        error($sformatf("cycle %0d of the schedule: cell %0d taken with the pause high", step, sent));
      end
      if (pause && issue && !upper) begin
        error($sformatf("cycle %0d of the schedule: first write issued with the pause high", step));
      end
      if (take && !want_take) begin
        error($sformatf("cycle %0d of the schedule: cell %0d taken, the model holds it", step, sent));
      end
      if (!take && want_take) begin
        error($sformatf("cycle %0d of the schedule: cell %0d not taken, the model takes it", step, sent));
      end
      if (issue != want_issue || (issue && upper != want_upper)) begin
        error($sformatf("cycle %0d of the schedule: write %0d upper %0d, the model %0d upper %0d", step, issue, upper,
                        want_issue, want_upper));
      end
      if (pause && cell_valid) begin
        held++;
      end
      if (pause && issue && upper) begin
        second_held++;
      end
      if (!pause && paused_before && take) begin
        resumed++;
      end
      paused_before = pause;
      if (take) begin
        sent++;
      end
      step++;
    end
  end

  // EAST PORT MONITOR
  int beat = 0;
  int blocks_out = 0;
  int freed_pulses = 0;
  int words_checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      freed_pulses += int'(bank_freed);
      if (beat != 0 && !e_cell_tvalid) begin
        error($sformatf("e_cell_tvalid fell inside a burst at beat %0d", beat));
      end
      if (e_cell_tvalid && e_cell_tready) begin
        if (blocks_out >= block_count) begin
          error("beat after the last block");
        end else begin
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
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > limit) begin
      $fatal(1, "FAIL cil_pause_tb: watchdog at cycle %0d with %0d of %0d blocks out, %0d errors", cycle, blocks_out,
             block_count, errors);
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("plan=%s", plan_file));
    void'($value$plusargs("schedule=%s", schedule_file));
    void'($value$plusargs("expect_pause=%d", expect_pause));
    void'($value$plusargs("limit=%d", limit));
    load_plan();
    load_schedule();

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    e_cell_tready = 1'b1;
    repeat (3) @(posedge clk);
    #1 step = 0;

    wait (blocks_out == block_count && step >= schedule_cycles);
    repeat (20) @(posedge clk);

    // Final checks
    if (sent != cells.size()) begin
      error($sformatf("%0d of %0d cells taken", sent, cells.size()));
    end
    if (freed_pulses != block_count) begin
      error($sformatf("%0d bank_freed pulses for %0d blocks", freed_pulses, block_count));
    end
    if (expect_pause != 0 && (held == 0 || second_held == 0 || resumed == 0)) begin
      error($sformatf("a case of the rule never occurred: %0d held, %0d second writes paused, %0d resumed", held,
                      second_held, resumed));
    end
    $display("cil_pause_tb: %0d blocks, %0d beats, %0d cycles of schedule, %0d cells held, %0d second writes paused, %0d resumed",
             block_count, words_checked, schedule_cycles, held, second_held, resumed);
    if (errors != 0) begin
      $fatal(1, "FAIL cil_pause_tb: %0d errors", errors);
    end
    $display("PASS cil_pause_tb");
    $finish;
  end

endmodule
