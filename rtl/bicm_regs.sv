// AXI4-Lite register slave holding the pipe contexts and the counter clear.
module bicm_regs
  import bicm_pkg::*;
#(
  parameter int NUM_PIPES = 32
) (
  input  logic                    clk,
  input  logic                    rst_async_n,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,

  // AXI4-LITE SLAVE
  input  logic [11:0]             s_axil_awaddr,
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  output logic [1:0]              s_axil_bresp,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  input  logic [11:0]             s_axil_araddr,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,

  // CONTEXTS
  output logic [NUM_PIPES-1:0]    ctx_enable,
  output logic [NUM_PIPES*2-1:0]  ctx_mux,
  output logic [NUM_PIPES*3-1:0]  ctx_rate,
  output logic [NUM_PIPES*2-1:0]  ctx_constellation,
  output logic [NUM_PIPES*10-1:0] ctx_blocks,
  output logic [NUM_PIPES*16-1:0] ctx_offset,
  output logic                    cmd_clear,

  // COUNTERS AND STATUS
  input  logic [31:0]             cnt_blocks,
  input  logic [15:0]             cnt_tdest,
  input  logic [15:0]             cnt_short,
  input  logic [15:0]             cnt_long,
  input  logic [15:0]             cnt_unfinished,
  input  logic [31:0]             status
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_CNT_BLOCKS = 10'h004;
  localparam logic [9:0] WORD_CNT_TDEST = 10'h005;
  localparam logic [9:0] WORD_CNT_SHORT = 10'h006;
  localparam logic [9:0] WORD_CNT_LONG = 10'h007;
  localparam logic [9:0] WORD_CNT_UNFINISHED = 10'h008;
  localparam logic [8:0] ROW_FIRST = 9'h020;  // context rows are byte address bits 11:3
  localparam logic [8:0] ROW_END = ROW_FIRST + 9'(NUM_PIPES);

  localparam logic [31:0] ID_VALUE = {16'h4243, 8'h01, 8'(NUM_PIPES)};

  // PIN REGISTERS
  // No register holds address bits 1 and 0 or data bits 31 to 26.
  logic        unused_bits;
  logic [9:0]  write_word;
  logic [25:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;

  always_ff @(posedge clk) begin
    write_word <= s_axil_awaddr[11:2];
    write_data <= s_axil_wdata[25:0];
    write_strobe <= s_axil_wstrb;
    read_word <= s_axil_araddr[11:2];
  end

  assign unused_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wdata[31:26]};

  // WRITE HANDSHAKE
  // The address and data transfer at the end of the ready cycle, the pin
  // registers hold them through the write cycle, and the response rises with
  // the register update. The flops that drive the handshake pins are cleared at
  // once, and the stages decide each transfer from them, so nothing acts on a
  // transfer that the pins refused. The readies stay low until the stages have
  // left reset, whichever copy of the reset releases first.
  logic write_ready;
  logic write_stage;
  logic write_busy;

  assign write_busy = write_ready || write_stage || s_axil_bvalid;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= rst_sync_n && s_axil_awvalid && s_axil_wvalid && !write_busy;
      s_axil_bvalid <= write_stage || (s_axil_bvalid && !s_axil_bready);
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      write_stage <= 1'b0;
    end else begin
      write_stage <= write_ready && s_axil_awvalid && s_axil_wvalid;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  // READ HANDSHAKE
  logic read_stage;
  logic read_busy;

  assign read_busy = s_axil_arready || read_stage || s_axil_rvalid;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_arready <= rst_sync_n && s_axil_arvalid && !read_busy;
      s_axil_rvalid <= read_stage || (s_axil_rvalid && !s_axil_rready);
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      read_stage <= 1'b0;
    end else begin
      read_stage <= s_axil_arready && s_axil_arvalid;
    end
  end

  // WRITE DECODE
  logic                 write_context;
  logic                 write_known;
  logic [NUM_PIPES-1:0] write_config;
  logic [NUM_PIPES-1:0] write_deadline;

  assign write_context = write_word[9:1] >= ROW_FIRST && write_word[9:1] < ROW_END;

  always_comb begin
    case (write_word)
      WORD_ID,
      WORD_CONTROL,
      WORD_STATUS,
      WORD_CNT_BLOCKS,
      WORD_CNT_TDEST,
      WORD_CNT_SHORT,
      WORD_CNT_LONG,
      WORD_CNT_UNFINISHED: write_known = 1'b1;
      default: write_known = write_context;
    endcase
  end

  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_write_decode
    logic row_hit;

    assign row_hit = write_stage && write_word[9:1] == ROW_FIRST + 9'(pipe);
    assign write_config[pipe] = row_hit && !write_word[0];
    assign write_deadline[pipe] = row_hit && write_word[0];
  end

  // WRITE RESPONSE
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_stage) begin
      s_axil_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // COUNTER CLEAR
  // One cfg cycle wide; the core acts on its rising edge only.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cmd_clear <= 1'b0;
    end else begin
      cmd_clear <= write_stage && write_word == WORD_CONTROL && write_strobe[0] && write_data[0];
    end
  end

  // CONTEXT ROWS
  // Data forced to zero in reset clears every row through its data inputs.
  logic [25:0] load_data;

  assign load_data = rst_sync_n ? write_data : 26'd0;

  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_context
    bicm_regs_context u_context (
      .clk            (clk),
      .rst_sync_n     (rst_sync_n),
      .scan_en        (scan_en),
      .write_config   (write_config[pipe]),
      .write_deadline (write_deadline[pipe]),
      .write_strobe   (write_strobe),
      .load_data      (load_data),
      .enable         (ctx_enable[pipe]),
      .mux            (ctx_mux[pipe*2+:2]),
      .rate           (ctx_rate[pipe*3+:3]),
      .constellation  (ctx_constellation[pipe*2+:2]),
      .blocks         (ctx_blocks[pipe*10+:10]),
      .offset         (ctx_offset[pipe*16+:16])
    );
  end

  // READ MUX
  logic        read_context;
  logic        read_known;
  logic [31:0] context_value;
  logic [31:0] read_value;

  assign read_context = read_word[9:1] >= ROW_FIRST && read_word[9:1] < ROW_END;

  always_comb begin
    context_value = 32'd0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (read_word[9:1] == ROW_FIRST + 9'(pipe)) begin
        if (read_word[0]) begin
          context_value = {16'd0, ctx_offset[pipe*16+:16]};
        end else begin
          context_value = {6'd0, ctx_blocks[pipe*10+:10], 2'd0, ctx_constellation[pipe*2+:2], 1'b0, ctx_rate[pipe*3+:3], 2'd0, ctx_mux[pipe*2+:2], 3'd0, ctx_enable[pipe]};
        end
      end
    end
  end

  always_comb begin
    read_known = 1'b1;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = 32'd0;
      WORD_STATUS: read_value = status;
      WORD_CNT_BLOCKS: read_value = cnt_blocks;
      WORD_CNT_TDEST: read_value = {16'd0, cnt_tdest};
      WORD_CNT_SHORT: read_value = {16'd0, cnt_short};
      WORD_CNT_LONG: read_value = {16'd0, cnt_long};
      WORD_CNT_UNFINISHED: read_value = {16'd0, cnt_unfinished};
      default: begin
        read_known = read_context;
        read_value = context_value;
      end
    endcase
  end

  // READ RESPONSE
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_stage) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
