// Pause test of the LDPC encoder against the model's cycle schedule.
module ldpc_pause_tb;
  import bicm_pkg::*;

  localparam int BEATS = 507;

  // SETTINGS
  string  plan_file = "build/units/ldpc_plan.txt";
  string  schedule_file = "build/bicm_pause/units/ldpc_pause_none.txt";
  int     expect_pause = 0;   // every case of the cycle rule must occur
  longint limit = 500_000;    // watchdog, in cycles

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
  logic        cw_start = 1'b0;
  desc_t       cw_desc = '0;
  logic [8:0]  cw_words = '0;
  logic        cw_done = 1'b0;
  logic        grp_rd_en;
  logic [8:0]  grp_rd_addr;
  logic [31:0] grp_rd_data;
  logic        par_we;
  logic [8:0]  par_addr;
  logic [31:0] par_wdata;
  logic [3:0]  par_wmask;
  logic        fill_done;
  desc_t       fill_desc;
  logic        ldpc_ready;

  bicm_ldpc u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sram_off    (1'b0),
    .pause       (pause),
    .cw_start    (cw_start),
    .cw_desc     (cw_desc),
    .cw_words    (cw_words),
    .cw_done     (cw_done),
    .grp_rd_en   (grp_rd_en),
    .grp_rd_addr (grp_rd_addr),
    .grp_rd_data (grp_rd_data),
    .par_we      (par_we),
    .par_addr    (par_addr),
    .par_wdata   (par_wdata),
    .par_wmask   (par_wmask),
    .fill_done   (fill_done),
    .fill_desc   (fill_desc),
    .ldpc_ready  (ldpc_ready)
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
  int          frame_count = 0;
  int          frame_pipe[$];
  int          frame_rate[$];
  int          frame_kldpc[$];
  int          frame_words[$];
  int          bch_start[$];
  logic [31:0] bch[$];
  logic [31:0] codeword[$];

  task automatic read_hex(input string name, input int expected, inout logic [31:0] values[$]);
    int          file;
    int          count;
    logic [31:0] value;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "FAIL ldpc_pause_tb: cannot open %s", name);
    end
    count = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      values.push_back(value);
      count++;
    end
    $fclose(file);
    if (count != expected) begin
      $fatal(1, "FAIL ldpc_pause_tb: %s holds %0d values, %0d expected", name, count, expected);
    end
  endtask

  task automatic load_plan();
    int    file;
    int    pipe;
    int    rate;
    int    kldpc;
    int    count;
    string folder;
    file = $fopen(plan_file, "r");
    if (file == 0) begin
      $fatal(1, "FAIL ldpc_pause_tb: cannot open %s", plan_file);
    end
    while ($fscanf(file, "%d %d %d %d %s", pipe, rate, kldpc, count, folder) == 5) begin
      frame_pipe.push_back(pipe);
      frame_rate.push_back(rate);
      frame_kldpc.push_back(kldpc);
      frame_words.push_back(count);
      bch_start.push_back(bch.size());
      read_hex({folder, "/bch.hex"}, count, bch);
      read_hex({folder, "/parity_interleaved.hex"}, BEATS, codeword);
      frame_count++;
    end
    $fclose(file);
    if (frame_count == 0) begin
      $fatal(1, "FAIL ldpc_pause_tb: no frame in %s", plan_file);
    end
  endtask

  // SCHEDULE
  // For each frame, one line per cycle from the cycle in which entry_advance first rises: the registered
  // pause, and the entry and window issued in that cycle, or -1.
  int schedule_start[$];
  int schedule_cycles[$];
  bit expect_paused[$];
  int expect_entry[$];
  int expect_window[$];

  task automatic load_schedule();
    int file;
    int frame;
    int cycles;
    int entries;
    int paused;
    int entry;
    int window;
    file = $fopen(schedule_file, "r");
    if (file == 0) begin
      $fatal(1, "FAIL ldpc_pause_tb: cannot open %s", schedule_file);
    end
    while ($fscanf(file, "frame %d cycles %d entries %d\n", frame, cycles, entries) == 3) begin
      if (frame != schedule_cycles.size()) begin
        $fatal(1, "FAIL ldpc_pause_tb: %s lists frame %0d out of order", schedule_file, frame);
      end
      schedule_start.push_back(expect_paused.size());
      schedule_cycles.push_back(cycles);
      for (int i = 0; i < cycles; i++) begin
        if ($fscanf(file, "%d %d %d\n", paused, entry, window) != 3) begin
          $fatal(1, "FAIL ldpc_pause_tb: %s ends inside frame %0d", schedule_file, frame);
        end
        expect_paused.push_back(paused != 0);
        expect_entry.push_back(entry);
        expect_window.push_back(window);
      end
    end
    $fclose(file);
    if (schedule_cycles.size() != frame_count) begin
      $fatal(1, "FAIL ldpc_pause_tb: %s has %0d frames, the plan %0d", schedule_file, schedule_cycles.size(),
             frame_count);
    end
  endtask

  // FILL BUFFER
  // Byte-masked writes from the BCH side and from the parity port, group reads with two cycles of latency.
  logic [31:0] fill [512];
  logic        bch_we = 1'b0;
  logic [8:0]  bch_addr = '0;
  logic [31:0] bch_wdata = '0;
  logic [3:0]  bch_wmask = '0;
  logic [31:0] fill_read;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bch_we && bch_wmask[b]) begin
        fill[bch_addr][8*b +: 8] <= bch_wdata[8*b +: 8];
      end
      if (par_we && par_wmask[b]) begin
        fill[par_addr][8*b +: 8] <= par_wdata[8*b +: 8];
      end
    end
    fill_read <= grp_rd_en ? fill[grp_rd_addr] : $urandom;
    grp_rd_data <= fill_read;
  end

  // PAUSE DRIVE
  // step is the cycle of the current frame's schedule, counted from the first cycle with entry_advance
  // high, and the pause of each cycle is set at the falling edge before it.
  int frame_now = -1;
  int step = -1;

  function automatic int slot(input int at);
    return schedule_start[frame_now] + at;
  endfunction

  always @(negedge clk) begin
    pause = step >= 0 && step < schedule_cycles[frame_now] && expect_paused[slot(step)];
  end

  // CYCLE RULE
  // A window issued in one cycle shows in issue_accumulate in the next, so each cycle is checked one edge
  // late, against the window count it had.
  bit paused_before = 1'b0;
  bit paused_prior = 1'b0;
  bit advance_before = 1'b0;
  int window_before = 0;
  int entry_now = -1;
  int held = 0;       // paused cycles in which an entry waited before window 0
  int continued = 0;  // paused cycles in which a later window was issued
  int resumed = 0;    // entries begun in the first cycle after a pause

  always @(posedge clk) begin
    if (rst_n && frame_now >= 0) begin
      if (step >= 1) begin
        int  at;
        bit  issued;
        int  want_entry;
        int  want_window;
        at = step - 1;
        issued = u_dut.issue_accumulate;
        want_entry = at < schedule_cycles[frame_now] ? expect_entry[slot(at)] : -1;
        want_window = at < schedule_cycles[frame_now] ? expect_window[slot(at)] : -1;
        if (issued && window_before == 0) begin
          entry_now++;
        end
        if (paused_before && issued && window_before == 0) begin
          error($sformatf("frame %0d cycle %0d: entry %0d begun with the pause high", frame_now, at, entry_now));
        end
        if (issued && (window_before != want_window || entry_now != want_entry)) begin
          error($sformatf("frame %0d cycle %0d: entry %0d window %0d issued, the model %0d window %0d", frame_now, at,
                          entry_now, window_before, want_entry, want_window));
        end
        if (!issued && want_window >= 0) begin
          error($sformatf("frame %0d cycle %0d: nothing issued, the model entry %0d window %0d", frame_now, at,
                          want_entry, want_window));
        end
        if (paused_before && advance_before && window_before == 0 && !issued) begin
          held++;
        end
        if (paused_before && issued && window_before != 0) begin
          continued++;
        end
        if (!paused_before && paused_prior && issued && window_before == 0) begin
          resumed++;
        end
      end
      if (step < 0 && u_dut.entry_advance) begin
        step = 0;
        entry_now = -1;
        paused_before = 1'b0;
      end
      if (step >= 0) begin
        paused_prior = paused_before;
        paused_before = pause;
        advance_before = u_dut.entry_advance;
        window_before = int'(u_dut.window_count);
        step++;
      end
    end
  end

  // FRAME
  int words_checked = 0;

  task automatic run_frame(input int frame);
    desc_t       desc;
    logic [3:0]  last_mask;
    int          bad;
    logic [31:0] valid;

    for (int w = 0; w < 512; w++) begin
      fill[w] = $urandom;
    end
    desc.pipe = 6'(frame_pipe[frame]);
    desc.rate = 3'(frame_rate[frame]);
    desc.constellation = 2'(frame % 4);
    desc.block = 10'(frame);
    last_mask = (frame_kldpc[frame] % 32 == 0) ? 4'b1111 : 4'((1 << (frame_kldpc[frame] % 32 / 8)) - 1);

    while (!ldpc_ready) begin
      @(negedge clk);
    end
    frame_now = frame;

    // BCH words back to back, so that no group is late for the accumulator
    for (int word = 0; word < frame_words[frame]; word++) begin
      @(negedge clk);
      bch_we = 1'b1;
      bch_addr = 9'(word);
      bch_wdata = bch[bch_start[frame] + word];
      bch_wmask = (word == frame_words[frame] - 1) ? last_mask : 4'b1111;
      cw_start = (word == 0);
      cw_done = (word == frame_words[frame] - 1);
      cw_desc = desc;
      cw_words = 9'(word);
    end
    @(negedge clk);
    cw_words = 9'(frame_words[frame]);
    bch_we = 1'b0;
    bch_wmask = '0;
    cw_start = 1'b0;
    cw_done = 1'b0;

    do begin
      @(negedge clk);
    end while (!fill_done);
    if (step < schedule_cycles[frame]) begin
      error($sformatf("frame %0d: parity done %0d cycles into a schedule of %0d", frame, step,
                      schedule_cycles[frame]));
    end
    step = -1;
    @(negedge clk);

    // Codeword against the model
    if (fill_desc !== desc) begin
      error($sformatf("frame %0d: fill_desc %p, %p expected", frame, fill_desc, desc));
    end
    bad = 0;
    for (int w = 0; w < BEATS; w++) begin
      valid = (w == BEATS - 1) ? 32'h0000_00ff : 32'hffff_ffff;
      if (((fill[w] ^ codeword[frame * BEATS + w]) & valid) != 0) begin
        if (bad < 4) begin
          error($sformatf("frame %0d rate %0d word %0d: %08x, model %08x", frame, frame_rate[frame], w,
                          fill[w] & valid, codeword[frame * BEATS + w] & valid));
        end
        bad++;
      end
      words_checked++;
    end
    if (bad > 4) begin
      error($sformatf("frame %0d: %0d words differ in all", frame, bad));
    end
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > limit) begin
      $fatal(1, "FAIL ldpc_pause_tb: watchdog at cycle %0d in phase %s, %0d errors", cycle, u_dut.phase.name(), errors);
    end
  end

  // SEQUENCE
  initial begin
    int total;
    void'($value$plusargs("plan=%s", plan_file));
    void'($value$plusargs("schedule=%s", schedule_file));
    void'($value$plusargs("expect_pause=%d", expect_pause));
    void'($value$plusargs("limit=%d", limit));
    load_plan();
    load_schedule();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int frame = 0; frame < frame_count; frame++) begin
      run_frame(frame);
    end

    // Final checks
    if (expect_pause != 0 && (held == 0 || continued == 0 || resumed == 0)) begin
      error($sformatf("a case of the rule never occurred: %0d held, %0d continued, %0d resumed", held, continued,
                      resumed));
    end
    total = 0;
    foreach (schedule_cycles[i]) begin
      total += schedule_cycles[i];
    end
    $display("ldpc_pause_tb: %0d frames, %0d words, %0d cycles of schedule, %0d cycles held before window 0, %0d windows issued paused, %0d entries resumed",
             frame_count, words_checked, total, held, continued, resumed);
    if (errors != 0) begin
      $fatal(1, "FAIL ldpc_pause_tb: %0d errors", errors);
    end
    $display("PASS ldpc_pause_tb");
    $finish;
  end

endmodule
