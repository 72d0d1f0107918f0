// DVB-T2 BICM encoder: BCH, LDPC, bit and cell interleaving for every pipe of a four-multiplex exciter.
module bicm
  import bicm_pkg::*;
#(
  parameter int NUM_PIPES = 32
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // BASEBAND FRAMES IN (WEST)
  input  logic [31:0] w_bb_tdata,
  input  logic        w_bb_tvalid,
  output logic        w_bb_tready,
  input  logic        w_bb_tlast,
  input  logic [5:0]  w_bb_tdest,

  // PIPE REQUESTS (WEST)
  output logic        w_req_valid,
  output logic [5:0]  w_req_pipe,
  input  logic        w_req_ready,

  // CELLS OUT (EAST)
  output logic [31:0] e_cell_tdata,
  output logic        e_cell_tvalid,
  input  logic        e_cell_tready,
  output logic        e_cell_tlast,
  output logic [15:0] e_cell_tuser,
  input  logic        e_pause,  // refresh pause, unused in this revision

  // FRAME-START STROBES (NORTH)
  input  logic [3:0]  fs_strobe,

  // AXI4-LITE SLAVE (NORTH, CFG CLOCK)
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // TEST (SOUTH)
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET SYNCHRONIZERS
  // Every flop inside takes the reset that is asserted on a clock edge, so no flop changes
  // between edges while another flop or a clock gate samples it. The asynchronously asserted
  // copy clears the flops that drive the handshake pins, which every transfer inside is
  // decided from. Their next state stays idle until the synchronously asserted copy has
  // released, so no transfer starts before both copies have, whichever releases first.
  logic rst_core_async_n;  // asserted at once, released on clk_core
  logic rst_core_sync_n;   // asserted and released on clk_core
  logic rst_cfg_async_n;
  logic rst_cfg_sync_n;

  bicm_rst_sync #(.ASYNC_ASSERT(1)) u_rst_core_async (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_async_n)
  );

  bicm_rst_sync #(.ASYNC_ASSERT(0)) u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  bicm_rst_sync #(.ASYNC_ASSERT(1)) u_rst_cfg_async (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_async_n)
  );

  bicm_rst_sync #(.ASYNC_ASSERT(0)) u_rst_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // SRAM TEST HOLD
  // Every chip select is held inactive in test mode, so scan shift never disturbs a macro.
  logic sram_off;
  assign sram_off = test_mode;

  // CONTEXTS (CFG CLOCK)
  logic [NUM_PIPES-1:0]      ctx_enable;
  logic [NUM_PIPES*2-1:0]    ctx_mux;
  logic [NUM_PIPES*3-1:0]    ctx_rate;
  logic [NUM_PIPES*2-1:0]    ctx_constellation;
  logic [NUM_PIPES*10-1:0]   ctx_blocks;
  logic [NUM_PIPES*16-1:0]   ctx_offset;
  logic                      cmd_clear;

  // STATUS AND COUNTERS (CORE CLOCK)
  logic [31:0] cnt_blocks;
  logic [15:0] cnt_tdest;
  logic [15:0] cnt_short;
  logic [15:0] cnt_long;
  logic [15:0] cnt_unfinished;
  logic [31:0] status;

  // EVENTS
  logic        ev_block_out;
  logic        ev_tdest;
  logic        ev_short;
  logic        ev_long;
  logic [5:0]  ev_unfinished;

  // FRAME HAND-OFFS
  logic        req_start;
  desc_t       req_desc;
  logic        info_valid;
  logic        info_start;
  logic        info_last;
  logic [31:0] info_data;
  desc_t       info_desc;
  logic        cw_start;
  desc_t       cw_desc;
  logic [8:0]  cw_words;
  logic        cw_done;
  logic        bch_we;
  logic [8:0]  bch_addr;
  logic [31:0] bch_wdata;
  logic [3:0]  bch_wmask;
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
  logic        fill_ready;
  logic        cell_valid;
  logic        cell_ready;
  logic        cell_first;
  logic        cell_last;
  logic [7:0]  cell_data;
  desc_t       cell_desc;
  logic        bank_freed;
  logic [2:0]  banks_full;
  logic        fill_busy;
  logic        drain_busy;

  // REGISTERS
  bicm_regs #(.NUM_PIPES(NUM_PIPES)) u_regs (
    .clk               (clk_cfg),
    .rst_async_n       (rst_cfg_async_n),
    .rst_sync_n        (rst_cfg_sync_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .ctx_enable        (ctx_enable),
    .ctx_mux           (ctx_mux),
    .ctx_rate          (ctx_rate),
    .ctx_constellation (ctx_constellation),
    .ctx_blocks        (ctx_blocks),
    .ctx_offset        (ctx_offset),
    .cmd_clear         (cmd_clear),
    .cnt_blocks        (cnt_blocks),
    .cnt_tdest         (cnt_tdest),
    .cnt_short         (cnt_short),
    .cnt_long          (cnt_long),
    .cnt_unfinished    (cnt_unfinished),
    .status            (status)
  );

  // COUNTERS AND STATUS
  bicm_stats u_stats (
    .clk            (clk_core),
    .rst_sync_n     (rst_core_sync_n),
    .cmd_clear      (cmd_clear),
    .ev_block_out   (ev_block_out),
    .ev_tdest       (ev_tdest),
    .ev_short       (ev_short),
    .ev_long        (ev_long),
    .ev_unfinished  (ev_unfinished),
    .ldpc_ready     (ldpc_ready),
    .fill_busy      (fill_busy),
    .drain_busy     (drain_busy),
    .banks_full     (banks_full),
    .cnt_blocks     (cnt_blocks),
    .cnt_tdest      (cnt_tdest),
    .cnt_short      (cnt_short),
    .cnt_long       (cnt_long),
    .cnt_unfinished (cnt_unfinished),
    .status         (status)
  );

  // SCHEDULER
  bicm_sched #(.NUM_PIPES(NUM_PIPES)) u_sched (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .rst_async_n       (rst_core_async_n),
    .scan_en           (scan_en),
    .fs_strobe         (fs_strobe),
    .w_req_valid       (w_req_valid),
    .w_req_pipe        (w_req_pipe),
    .w_req_ready       (w_req_ready),
    .ctx_enable        (ctx_enable),
    .ctx_mux           (ctx_mux),
    .ctx_rate          (ctx_rate),
    .ctx_constellation (ctx_constellation),
    .ctx_blocks        (ctx_blocks),
    .ctx_offset        (ctx_offset),
    .ldpc_ready        (ldpc_ready),
    .fill_ready        (fill_ready),
    .fill_done         (fill_done),
    .bank_freed        (bank_freed),
    .req_start         (req_start),
    .req_desc          (req_desc),
    .fill_busy         (fill_busy),
    .ev_unfinished     (ev_unfinished)
  );

  // INGRESS
  bicm_ingress u_ingress (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .rst_async_n (rst_core_async_n),
    .w_bb_tdata  (w_bb_tdata),
    .w_bb_tvalid (w_bb_tvalid),
    .w_bb_tready (w_bb_tready),
    .w_bb_tlast  (w_bb_tlast),
    .w_bb_tdest  (w_bb_tdest),
    .req_start   (req_start),
    .req_desc    (req_desc),
    .info_valid  (info_valid),
    .info_start  (info_start),
    .info_last   (info_last),
    .info_data   (info_data),
    .info_desc   (info_desc),
    .ev_tdest    (ev_tdest),
    .ev_short    (ev_short),
    .ev_long     (ev_long)
  );

  // BCH
  bicm_bch u_bch (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .info_valid (info_valid),
    .info_start (info_start),
    .info_last  (info_last),
    .info_data  (info_data),
    .info_desc  (info_desc),
    .fill_we    (bch_we),
    .fill_addr  (bch_addr),
    .fill_wdata (bch_wdata),
    .fill_wmask (bch_wmask),
    .cw_start   (cw_start),
    .cw_desc    (cw_desc),
    .cw_words   (cw_words),
    .cw_done    (cw_done)
  );

  // LDPC
  bicm_ldpc u_ldpc (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .sram_off    (sram_off),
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

  // BIT INTERLEAVER
  bicm_bil u_bil (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .sram_off    (sram_off),
    .bch_we      (bch_we),
    .bch_addr    (bch_addr),
    .bch_wdata   (bch_wdata),
    .bch_wmask   (bch_wmask),
    .par_we      (par_we),
    .par_addr    (par_addr),
    .par_wdata   (par_wdata),
    .par_wmask   (par_wmask),
    .grp_rd_en   (grp_rd_en),
    .grp_rd_addr (grp_rd_addr),
    .grp_rd_data (grp_rd_data),
    .fill_done   (fill_done),
    .fill_desc   (fill_desc),
    .fill_ready  (fill_ready),
    .drain_busy  (drain_busy),
    .cell_valid  (cell_valid),
    .cell_ready  (cell_ready),
    .cell_first  (cell_first),
    .cell_last   (cell_last),
    .cell_data   (cell_data),
    .cell_desc   (cell_desc)
  );

  // CELL INTERLEAVER
  bicm_cil #(.NUM_PIPES(NUM_PIPES)) u_cil (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .rst_async_n   (rst_core_async_n),
    .sram_off      (sram_off),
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

  // SCAN
  // Chains are stitched at placement; the outputs stay low until then.
  assign scan_out = 8'h00;

endmodule
