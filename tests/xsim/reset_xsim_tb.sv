// Four-state reset test of the synthesized netlist, with every flop and SRAM word starting at X.
`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam real CORE_PERIOD       = 12.152;
  localparam int  CORE_RESET_CYCLES = 8;     // rst_core_n, clk_core cycles
  localparam int  CFG_RESET_CYCLES  = 4;     // rst_cfg_n, clk_cfg cycles
  localparam int  SYNC_CYCLES       = 4;     // two-stage synchronizer and the synchronous clear
  localparam int  CHECK_CYCLES      = 600;
  localparam int  REPORT_LIMIT      = 20;

  // CLOCKS AND RESETS
  logic clk_core   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;

  // INPUTS, IDLE
  logic [31:0] w_bb_tdata     = '0;
  logic        w_bb_tvalid    = 1'b0;
  logic        w_bb_tlast     = 1'b0;
  logic [5:0]  w_bb_tdest     = '0;
  logic        w_req_ready    = 1'b0;
  logic        e_cell_tready  = 1'b0;
  logic        e_pause        = 1'b0;
  logic [3:0]  fs_strobe      = '0;
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_bready  = 1'b0;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready  = 1'b0;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;

  // OUTPUTS
  wire        w_bb_tready;
  wire        w_req_valid;
  wire [5:0]  w_req_pipe;
  wire [31:0] e_cell_tdata;
  wire        e_cell_tvalid;
  wire        e_cell_tlast;
  wire [15:0] e_cell_tuser;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire [7:0]  scan_out;

  bicm dut (.*);

  // CLOCK GENERATION
  // clk_cfg toggles at every rising edge of clk_core, so its rising edges fall on every other one.
  always begin
    #(CORE_PERIOD / 2);
    clk_core = 1'b1;
    clk_cfg  = ~clk_cfg;
    #(CORE_PERIOD / 2);
    clk_core = 1'b0;
  end

  // RESET SEQUENCE
  // Both resets are low from time zero and each is released at the falling edge of clk_core
  // after its minimum number of rising edges.
  logic core_released = 1'b0;
  logic cfg_released  = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_cfg_n    = 1'b1;
    cfg_released = 1'b1;
  end

  // ERRORS
  int errors = 0;
  int cycle  = 0;  // clk_core edges since both resets were released

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("XSIM ERROR at %t, cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic expect_known(input string name, input logic [31:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        if (width == 1) report($sformatf("%s is %b", name, value[0]));
        else report($sformatf("%s[%0d] is %b", name, bit_index, value[bit_index]));
      end
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0) report($sformatf("%s is %b while its reset is low", name, value));
  endtask

  // CHECKS
  // Values are sampled at each rising edge of clk_core, before the flops update. Every output
  // but the data buses w_req_pipe, e_cell_tdata, e_cell_tuser and s_axil_rdata is checked.
  always @(posedge clk_core) begin
    if (core_released && cfg_released) cycle++;

    if (!core_released) begin
      expect_low("w_bb_tready", w_bb_tready);
      expect_low("w_req_valid", w_req_valid);
      expect_low("e_cell_tvalid", e_cell_tvalid);
    end

    if (cycle > SYNC_CYCLES) begin
      expect_known("w_bb_tready", w_bb_tready, 1);
      expect_known("w_req_valid", w_req_valid, 1);
      expect_known("e_cell_tvalid", e_cell_tvalid, 1);
      expect_known("e_cell_tlast", e_cell_tlast, 1);
      expect_known("s_axil_awready", s_axil_awready, 1);
      expect_known("s_axil_wready", s_axil_wready, 1);
      expect_known("s_axil_bresp", s_axil_bresp, 2);
      expect_known("s_axil_bvalid", s_axil_bvalid, 1);
      expect_known("s_axil_arready", s_axil_arready, 1);
      expect_known("s_axil_rresp", s_axil_rresp, 2);
      expect_known("s_axil_rvalid", s_axil_rvalid, 1);
`ifndef SCAN_STITCHED
      // Tied low until the chains are stitched; after that each carries its chain's last
      // flop, which is data, not control.
      expect_known("scan_out", scan_out, 8);
`endif
    end

    if (cycle == SYNC_CYCLES + CHECK_CYCLES) begin
      if (errors) begin
        $display("XSIM FAIL: %0d unknown or wrong control values", errors);
        $fatal(1);
      end
      $display("XSIM PASS: control outputs known for %0d clk_core cycles after reset", CHECK_CYCLES);
      $finish;
    end
  end

  always @(posedge clk_cfg) begin
    if (!cfg_released) begin
      expect_low("s_axil_awready", s_axil_awready);
      expect_low("s_axil_wready", s_axil_wready);
      expect_low("s_axil_bvalid", s_axil_bvalid);
      expect_low("s_axil_arready", s_axil_arready);
      expect_low("s_axil_rvalid", s_axil_rvalid);
    end
  end

  // WATCHDOG
  initial begin
    #((CORE_RESET_CYCLES + 2 * CFG_RESET_CYCLES + SYNC_CYCLES + CHECK_CYCLES + 100) * CORE_PERIOD);
    $display("XSIM FAIL: watchdog, the run did not reach its last cycle");
    $fatal(1);
  end

endmodule
