// The RTL and a gate netlist side by side under the bench, compared on every core cycle.
module bicm (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic [31:0] w_bb_tdata,
  input  logic        w_bb_tvalid,
  output logic        w_bb_tready,
  input  logic        w_bb_tlast,
  input  logic [5:0]  w_bb_tdest,
  output logic        w_req_valid,
  output logic [5:0]  w_req_pipe,
  input  logic        w_req_ready,
  output logic [31:0] e_cell_tdata,
  output logic        e_cell_tvalid,
  input  logic        e_cell_tready,
  output logic        e_cell_tlast,
  output logic [15:0] e_cell_tuser,
  input  logic        e_pause,
  input  logic [3:0]  fs_strobe,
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
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RTL, WHICH DRIVES THE BENCH
  bicm_rtl u_rtl (.*);

  // GATE NETLIST
  logic        gate_w_bb_tready;
  logic        gate_w_req_valid;
  logic [5:0]  gate_w_req_pipe;
  logic [31:0] gate_e_cell_tdata;
  logic        gate_e_cell_tvalid;
  logic        gate_e_cell_tlast;
  logic [15:0] gate_e_cell_tuser;
  logic        gate_s_axil_awready;
  logic        gate_s_axil_wready;
  logic [1:0]  gate_s_axil_bresp;
  logic        gate_s_axil_bvalid;
  logic        gate_s_axil_arready;
  logic [31:0] gate_s_axil_rdata;
  logic [1:0]  gate_s_axil_rresp;
  logic        gate_s_axil_rvalid;
  logic [7:0]  gate_scan_out;

  bicm_gate u_gate (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .w_bb_tdata     (w_bb_tdata),
    .w_bb_tvalid    (w_bb_tvalid),
    .w_bb_tready    (gate_w_bb_tready),
    .w_bb_tlast     (w_bb_tlast),
    .w_bb_tdest     (w_bb_tdest),
    .w_req_valid    (gate_w_req_valid),
    .w_req_pipe     (gate_w_req_pipe),
    .w_req_ready    (w_req_ready),
    .e_cell_tdata   (gate_e_cell_tdata),
    .e_cell_tvalid  (gate_e_cell_tvalid),
    .e_cell_tready  (e_cell_tready),
    .e_cell_tlast   (gate_e_cell_tlast),
    .e_cell_tuser   (gate_e_cell_tuser),
    .e_pause        (e_pause),
    .fs_strobe      (fs_strobe),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (gate_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (gate_s_axil_wready),
    .s_axil_bresp   (gate_s_axil_bresp),
    .s_axil_bvalid  (gate_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (gate_s_axil_arready),
    .s_axil_rdata   (gate_s_axil_rdata),
    .s_axil_rresp   (gate_s_axil_rresp),
    .s_axil_rvalid  (gate_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (gate_scan_out)
  );

  // COMPARISON
  // Values are taken on the falling edge, when registers and macro pins have settled. The
  // scan outputs are left out, because the final netlist drives them from the stitched chains.
  `include "lockstep_probes.svh"

  longint     cycles = 0;
  longint     misses [WATCHED];
  string      names [WATCHED];

  task automatic check(input int index, input string name, input logic [255:0] rtl_value,
                       input logic [255:0] gate_value);
    names[index] = name;
    if (rtl_value !== gate_value) begin
      if (misses[index] < 3) begin
        $display("LOCKSTEP MISS %0t ns cycle %0d %s: rtl %0h, gate %0h", $time, cycles, name, rtl_value, gate_value);
      end
      misses[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (rst_core_n && rst_cfg_n && !test_mode) begin
      cycles++;
      check(0, "outputs",
            256'({w_bb_tready, w_req_valid, w_req_pipe, e_cell_tdata, e_cell_tvalid, e_cell_tlast,
                  e_cell_tuser, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                  s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid}),
            256'({gate_w_bb_tready, gate_w_req_valid, gate_w_req_pipe, gate_e_cell_tdata,
                  gate_e_cell_tvalid, gate_e_cell_tlast, gate_e_cell_tuser, gate_s_axil_awready,
                  gate_s_axil_wready, gate_s_axil_bresp, gate_s_axil_bvalid, gate_s_axil_arready,
                  gate_s_axil_rdata, gate_s_axil_rresp, gate_s_axil_rvalid}));
      compare_watched();
    end
  end

  final begin
    longint total = 0;
    for (int index = 0; index < WATCHED; index++) begin
      total += misses[index];
      if (misses[index] != 0) $display("LOCKSTEP %s: %0d of %0d cycles differ", names[index], misses[index], cycles);
    end
    if (cycles == 0) begin
      $display("LOCKSTEP FAIL: no cycle was compared");
    end else if (total != 0) begin
      $display("LOCKSTEP FAIL: %0d differences over %0d signals in %0d cycles", total, WATCHED, cycles);
    end else begin
      $display("LOCKSTEP PASS: %0d signals equal in %0d cycles", WATCHED, cycles);
    end
  end

endmodule
