// Cell interleaver: permutes the cells of every FEC block into one of six banks and drains full banks east.
module bicm_cil
  import bicm_pkg::*;
#(
  parameter int NUM_PIPES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        sram_off,

  // CELLS IN
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic        cell_first,
  input  logic        cell_last,
  input  logic [7:0]  cell_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t       cell_desc,      // the rate is not needed here
  /* verilator lint_on UNUSEDSIGNAL */

  // CELLS OUT
  output logic [31:0] e_cell_tdata,
  output logic        e_cell_tvalid,
  input  logic        e_cell_tready,
  output logic        e_cell_tlast,
  output logic [15:0] e_cell_tuser,

  // BANK RING
  output logic        bank_freed,
  output logic [2:0]  banks_full,
  output logic        ev_block_out
);

  // INTAKE ENABLE
  // cell_advance is the one enable of intake and address issue.
  logic cell_advance;

  assign cell_ready = cell_advance;

  // CELL WRITER
  logic             block_start;
  logic [2:0]       fill_bank;
  logic             block_written;
  logic [2:0]       written_bank;
  logic [5:0]       read_csb;
  logic [8:0]       read_address;
  logic [5:0][31:0] port1_data;
  logic [5:0]       write_next;
  logic [8:0]       write_address;
  logic [31:0]      write_data;
  logic [3:0]       write_mask;

  bicm_cil_writer #(.NUM_PIPES(NUM_PIPES)) u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .cell_valid         (cell_valid),
    .cell_advance       (cell_advance),
    .cell_first         (cell_first),
    .cell_last          (cell_last),
    .cell_data          (cell_data),
    .cell_constellation (cell_desc.constellation),
    .cell_pipe          (cell_desc.pipe),
    .cell_block         (cell_desc.block),
    .block_start        (block_start),
    .fill_bank          (fill_bank),
    .block_written      (block_written),
    .written_bank       (written_bank),
    .read_csb           (read_csb),
    .read_address       (read_address),
    .read_data          (port1_data),
    .write_next         (write_next),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_mask         (write_mask)
  );

  // BANK STATE
  // A bank is full from the cycle after its last write until the cycle after its word 506 is transferred.
  // The bank being filled and the bank being drained follow from the two ring pointers.
  logic [5:0]       bank_full;
  logic [5:0][15:0] bank_user;
  logic [2:0]       freed_bank;
  logic             freed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 6'b000000;
      banks_full <= 3'd0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (block_written && (written_bank == 3'(k))) begin
          bank_full[k] <= 1'b1;
        end else if (freed && (freed_bank == 3'(k))) begin
          bank_full[k] <= 1'b0;
        end
      end
      banks_full <= banks_full + 3'(block_written) - 3'(freed);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (block_start && (fill_bank == 3'(k))) begin
        bank_user[k] <= {cell_desc.block, cell_desc.pipe};
      end
    end
  end

  // DRAIN
  logic [5:0]       drain_next;
  logic [8:0]       drain_address;
  logic [5:0][31:0] port0_data;

  bicm_cil_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_async_n   (rst_async_n),
    .bank_full     (bank_full),
    .bank_user     (bank_user),
    .bank_freed    (freed),
    .freed_bank    (freed_bank),
    .read_next     (drain_next),
    .read_address  (drain_address),
    .read_data     (port0_data),
    .e_cell_tdata  (e_cell_tdata),
    .e_cell_tvalid (e_cell_tvalid),
    .e_cell_tready (e_cell_tready),
    .e_cell_tlast  (e_cell_tlast),
    .e_cell_tuser  (e_cell_tuser)
  );

  assign bank_freed = freed;
  assign ev_block_out = freed;

  // PORT 0 CONTROL
  // The bank being filled takes writes and the bank being drained takes reads, so the two never meet on
  // one macro. A registered select per bank picks the address.
  logic [5:0] port0_csb;
  logic [5:0] port0_web;
  logic [5:0] port0_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_csb <= 6'b111111;
      port0_web <= 6'b111111;
      port0_drain <= 6'b000000;
    end else begin
      port0_csb <= ~(write_next | drain_next);
      port0_web <= ~write_next;
      port0_drain <= drain_next;
    end
  end

  // BANKS
  logic [5:0][8:0] port0_address;
  logic [5:0]      csb0;
  logic [5:0]      csb1;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      port0_address[k] = port0_drain[k] ? drain_address : write_address;
      csb0[k] = port0_csb[k] || sram_off;
      csb1[k] = read_csb[k] || sram_off;
    end
  end

  bicm_sram u_bank0 (
    .clk    (clk),
    .csb0   (csb0[0]),
    .web0   (port0_web[0]),
    .wmask0 (write_mask),
    .addr0  (port0_address[0]),
    .din0   (write_data),
    .dout0  (port0_data[0]),
    .csb1   (csb1[0]),
    .addr1  (read_address),
    .dout1  (port1_data[0])
  );

  bicm_sram u_bank1 (
    .clk    (clk),
    .csb0   (csb0[1]),
    .web0   (port0_web[1]),
    .wmask0 (write_mask),
    .addr0  (port0_address[1]),
    .din0   (write_data),
    .dout0  (port0_data[1]),
    .csb1   (csb1[1]),
    .addr1  (read_address),
    .dout1  (port1_data[1])
  );

  bicm_sram u_bank2 (
    .clk    (clk),
    .csb0   (csb0[2]),
    .web0   (port0_web[2]),
    .wmask0 (write_mask),
    .addr0  (port0_address[2]),
    .din0   (write_data),
    .dout0  (port0_data[2]),
    .csb1   (csb1[2]),
    .addr1  (read_address),
    .dout1  (port1_data[2])
  );

  bicm_sram u_bank3 (
    .clk    (clk),
    .csb0   (csb0[3]),
    .web0   (port0_web[3]),
    .wmask0 (write_mask),
    .addr0  (port0_address[3]),
    .din0   (write_data),
    .dout0  (port0_data[3]),
    .csb1   (csb1[3]),
    .addr1  (read_address),
    .dout1  (port1_data[3])
  );

  bicm_sram u_bank4 (
    .clk    (clk),
    .csb0   (csb0[4]),
    .web0   (port0_web[4]),
    .wmask0 (write_mask),
    .addr0  (port0_address[4]),
    .din0   (write_data),
    .dout0  (port0_data[4]),
    .csb1   (csb1[4]),
    .addr1  (read_address),
    .dout1  (port1_data[4])
  );

  bicm_sram u_bank5 (
    .clk    (clk),
    .csb0   (csb0[5]),
    .web0   (port0_web[5]),
    .wmask0 (write_mask),
    .addr0  (port0_address[5]),
    .din0   (write_data),
    .dout0  (port0_data[5]),
    .csb1   (csb1[5]),
    .addr1  (read_address),
    .dout1  (port1_data[5])
  );

endmodule
