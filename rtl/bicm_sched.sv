// Pipe scheduler: frame-start reloads, earliest-deadline choice and the request to mode adaptation.
module bicm_sched
  import bicm_pkg::*;
#(
  parameter int NUM_PIPES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_async_n,
  input  logic                    scan_en,
  input  logic [3:0]              fs_strobe,

  // PIPE REQUEST
  output logic                    w_req_valid,
  output logic [5:0]              w_req_pipe,
  input  logic                    w_req_ready,

  // CONTEXTS
  input  logic [NUM_PIPES-1:0]    ctx_enable,
  input  logic [NUM_PIPES*2-1:0]  ctx_mux,
  input  logic [NUM_PIPES*3-1:0]  ctx_rate,
  input  logic [NUM_PIPES*2-1:0]  ctx_constellation,
  input  logic [NUM_PIPES*10-1:0] ctx_blocks,
  input  logic [NUM_PIPES*16-1:0] ctx_offset,

  // PIPELINE STATE
  input  logic                    ldpc_ready,
  input  logic                    fill_ready,
  input  logic                    fill_done,
  input  logic                    bank_freed,
  output logic                    req_start,
  output desc_t                   req_desc,
  output logic                    fill_busy,
  output logic [5:0]              ev_unfinished
);

  localparam int LEVELS = $clog2(NUM_PIPES);
  localparam int LEAVES = 2 ** LEVELS;
  localparam int GROUPS = (NUM_PIPES + 7) / 8;
  localparam logic [2:0] BANKS = 3'd6;

  // FRAME-START STROBES
  logic [3:0] strobe_pin;
  logic [3:0] strobe_previous;
  logic [3:0] frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pin <= 4'd0;
      strobe_previous <= 4'd0;
    end else begin
      strobe_pin <= fs_strobe;
      strobe_previous <= strobe_pin;
    end
  end

  assign frame_start = strobe_pin & ~strobe_previous;

  // TIME BASE
  logic [9:0] prescaler;
  logic       tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler <= 10'd0;
    end else begin
      prescaler <= prescaler + 10'd1;
    end
  end

  assign tick = &prescaler;

  // PIPE STATE
  logic                 raise;
  logic [5:0]           candidate_pipe;
  logic [9:0]           selected_left;
  logic [9:0]           left_after_request;
  logic [NUM_PIPES-1:0] reload;
  logic [NUM_PIPES-1:0] request;
  logic [NUM_PIPES-1:0] eligible;
  logic [NUM_PIPES-1:0] unfinished;
  logic [9:0]           pipe_left [NUM_PIPES];
  logic [9:0]           pipe_blocks [NUM_PIPES];
  logic [2:0]           pipe_rate [NUM_PIPES];
  logic [1:0]           pipe_constellation [NUM_PIPES];
  logic [15:0]          pipe_slack [NUM_PIPES];

  assign left_after_request = selected_left - 10'd1;

  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_pipe
    assign reload[pipe] = ctx_enable[pipe] && frame_start[ctx_mux[pipe*2+:2]];
    assign request[pipe] = raise && candidate_pipe == 6'(pipe);

    // A pipe requested in its reload cycle counts only if blocks remain after the request.
    assign unfinished[pipe] = reload[pipe] && (request[pipe] ? pipe_left[pipe][9:1] != 9'd0 : pipe_left[pipe] != 10'd0);

    bicm_sched_pipe u_pipe (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .enable                (ctx_enable[pipe]),
      .reload                (reload[pipe]),
      .request               (request[pipe]),
      .tick                  (tick),
      .context_rate          (ctx_rate[pipe*3+:3]),
      .context_constellation (ctx_constellation[pipe*2+:2]),
      .context_blocks        (ctx_blocks[pipe*10+:10]),
      .context_offset        (ctx_offset[pipe*16+:16]),
      .left_after_request    (left_after_request),
      .eligible              (eligible[pipe]),
      .left                  (pipe_left[pipe]),
      .blocks                (pipe_blocks[pipe]),
      .rate                  (pipe_rate[pipe]),
      .constellation         (pipe_constellation[pipe]),
      .slack                 (pipe_slack[pipe])
    );
  end

  // CHOICE TREE
  // One level of 16-bit signed compares per cycle. The leaves are padded to a
  // power of two with empty entries, which synthesis removes. A tie keeps the
  // lower entry, so the lowest pipe number wins.
  logic               leaf_valid [LEAVES];
  logic signed [15:0] leaf_slack [LEAVES];
  logic               node_valid [LEVELS][LEAVES/2];
  logic signed [15:0] node_slack [LEVELS][LEAVES/2];
  logic [5:0]         node_pipe [LEVELS][LEAVES/2];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < NUM_PIPES) begin : g_used
      assign leaf_valid[leaf] = eligible[leaf];
      assign leaf_slack[leaf] = pipe_slack[leaf];
    end else begin : g_empty
      assign leaf_valid[leaf] = 1'b0;
      assign leaf_slack[leaf] = 16'sd0;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (LEAVES >> (level + 1)); node++) begin : g_node
      logic               lower_valid;
      logic               upper_valid;
      logic signed [15:0] lower_slack;
      logic signed [15:0] upper_slack;
      logic [5:0]         lower_pipe;
      logic [5:0]         upper_pipe;
      logic               upper_wins;

      if (level == 0) begin : g_from_leaves
        assign lower_valid = leaf_valid[2*node];
        assign upper_valid = leaf_valid[2*node+1];
        assign lower_slack = leaf_slack[2*node];
        assign upper_slack = leaf_slack[2*node+1];
        assign lower_pipe = 6'(2 * node);
        assign upper_pipe = 6'(2 * node + 1);
      end else begin : g_from_nodes
        assign lower_valid = node_valid[level-1][2*node];
        assign upper_valid = node_valid[level-1][2*node+1];
        assign lower_slack = node_slack[level-1][2*node];
        assign upper_slack = node_slack[level-1][2*node+1];
        assign lower_pipe = node_pipe[level-1][2*node];
        assign upper_pipe = node_pipe[level-1][2*node+1];
      end

      assign upper_wins = upper_valid && (!lower_valid || upper_slack < lower_slack);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          node_valid[level][node] <= 1'b0;
        end else begin
          node_valid[level][node] <= lower_valid || upper_valid;
        end
      end

      always_ff @(posedge clk) begin
        node_slack[level][node] <= upper_wins ? upper_slack : lower_slack;
        node_pipe[level][node] <= upper_wins ? upper_pipe : lower_pipe;
      end
    end
  end

  // CANDIDATE
  // The tree's answer can be several cycles old, so the candidate is checked
  // against its present state: a pipe disabled or emptied since is not raised.
  logic       candidate_valid;
  logic       candidate_eligible;
  logic [9:0] selected_blocks;
  logic [2:0] selected_rate;
  logic [1:0] selected_constellation;

  assign candidate_valid = node_valid[LEVELS-1][0];
  assign candidate_pipe = node_pipe[LEVELS-1][0];

  always_comb begin
    candidate_eligible = 1'b0;
    selected_left = 10'd0;
    selected_blocks = 10'd0;
    selected_rate = 3'd0;
    selected_constellation = 2'd0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (candidate_pipe == 6'(pipe)) begin
        candidate_eligible = eligible[pipe];
        selected_left = pipe_left[pipe];
        selected_blocks = pipe_blocks[pipe];
        selected_rate = pipe_rate[pipe];
        selected_constellation = pipe_constellation[pipe];
      end
    end
  end

  // REQUEST
  logic [2:0] reserved;
  logic       request_valid;  // w_req_valid as the core sees it
  logic       request_valid_next;

  assign raise = !request_valid && !fill_busy && ldpc_ready && fill_ready && reserved < BANKS && candidate_valid && candidate_eligible;
  assign request_valid_next = request_valid ? !w_req_ready : raise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      req_start <= 1'b0;
      req_desc <= '0;
    end else begin
      request_valid <= request_valid_next;
      req_start <= w_req_valid && w_req_ready;
      if (raise) begin
        req_desc.pipe <= candidate_pipe;
        req_desc.rate <= selected_rate;
        req_desc.constellation <= selected_constellation;
        req_desc.block <= selected_blocks - selected_left;
      end
    end
  end

  assign w_req_pipe = req_desc.pipe;

  // PIN VALID
  // The pin's copy of request_valid, cleared at once by the reset. A request starts only
  // when the pin shows it transferring. Raising follows request_valid, which changes only
  // at edges. The pin stays low until the core has left reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      w_req_valid <= 1'b0;
    end else begin
      w_req_valid <= rst_n && request_valid_next;
    end
  end

  // FILL AND BANK RESERVATIONS
  // A bank is reserved when a request rises and released when it has drained.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      reserved <= 3'd0;
    end else begin
      if (raise) begin
        fill_busy <= 1'b1;
      end else if (fill_done) begin
        fill_busy <= 1'b0;
      end
      if (raise && !bank_freed) begin
        reserved <= reserved + 3'd1;
      end else if (!raise && bank_freed && reserved != 3'd0) begin
        reserved <= reserved - 3'd1;
      end
    end
  end

  // UNFINISHED PIPES
  // Every pipe can reload in one cycle, so the count is pipelined in groups of eight.
  logic [GROUPS*8-1:0] unfinished_pipes;
  logic [3:0]          group_count [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unfinished_pipes <= '0;
    end else begin
      unfinished_pipes <= (GROUPS*8)'(unfinished);
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [3:0] count;

    always_comb begin
      count = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        count = count + 4'(unfinished_pipes[group*8+bit_index]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_count[group] <= 4'd0;
      end else begin
        group_count[group] <= count;
      end
    end
  end

  logic [5:0] unfinished_total;

  always_comb begin
    unfinished_total = 6'd0;
    for (int group = 0; group < GROUPS; group++) begin
      unfinished_total = unfinished_total + 6'(group_count[group]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_unfinished <= 6'd0;
    end else begin
      ev_unfinished <= unfinished_total;
    end
  end

endmodule
