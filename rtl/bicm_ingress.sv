// Baseband frame intake from the west port, cut or padded to Kbch bits.
module bicm_ingress
  import bicm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,

  input  logic [31:0] w_bb_tdata,
  input  logic        w_bb_tvalid,
  output logic        w_bb_tready,
  input  logic        w_bb_tlast,
  input  logic [5:0]  w_bb_tdest,

  input  logic        req_start,
  input  desc_t       req_desc,

  output logic        info_valid,
  output logic        info_start,
  output logic        info_last,
  output logic [31:0] info_data,
  output desc_t       info_desc,

  output logic        ev_tdest,
  output logic        ev_short,
  output logic        ev_long
);

  // PIN REGISTERS
  logic        ready;      // w_bb_tready as the core sees it
  logic        ready_next;
  logic        pin_valid;  // a beat transferred in the previous cycle
  logic        pin_last;
  logic [31:0] pin_data;
  logic [5:0]  pin_dest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      pin_valid <= w_bb_tvalid && w_bb_tready;
      pin_last <= w_bb_tlast;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= w_bb_tdata;
    pin_dest <= w_bb_tdest;
  end

  // PIN READY
  // The pin's copy of ready, cleared at once by the reset. A beat is taken only when the
  // pin shows it transferring. Request opening follows ready, which changes only at edges.
  // The pin stays low until the core has left reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      w_bb_tready <= 1'b0;
    end else begin
      w_bb_tready <= rst_n && ready_next;
    end
  end

  // REQUEST OPENING
  // A request that starts while the previous one is still open, or while the previous
  // frame is being padded, is held until that frame is through, so that two frames never
  // share the info output. The scheduler requests after fill_done only, so the hold acts
  // only on a long frame whose TLAST comes thousands of beats late.
  logic  request_waiting;
  logic  padding;
  logic  short_frame;
  logic  open_request;
  desc_t frame_desc;
  logic  [8:0] last_index;  // ceil(Kbch/32) - 1
  logic  [3:0] last_lanes;  // byte lanes of the last word that carry frame bits

  assign open_request = (req_start || request_waiting) && !ready && !short_frame && !padding;
  assign ready_next = open_request || (ready && !(w_bb_tvalid && w_bb_tlast));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      request_waiting <= 1'b0;
    end else begin
      ready <= ready_next;
      request_waiting <= (req_start || request_waiting) && !open_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_desc <= '0;
      last_index <= '0;
      last_lanes <= '0;
    end else if (open_request) begin
      frame_desc <= req_desc;
      last_index <= 9'((kbch_of(req_desc.rate) - 14'd1) >> 5);
      case (kbch_of(req_desc.rate) % 14'd32)
        14'd8: last_lanes <= 4'b0001;
        14'd16: last_lanes <= 4'b0011;
        14'd24: last_lanes <= 4'b0111;
        default: last_lanes <= 4'b1111;
      endcase
    end
  end

  // BEAT DECODE
  logic        dropping;
  logic [8:0]  word_index;
  logic        take;
  logic        at_last;
  logic        long_frame;
  logic [31:0] internal_data;
  logic [31:0] lane_mask;

  assign take = pin_valid && !dropping;
  assign at_last = word_index == last_index;
  assign short_frame = take && pin_last && !at_last;
  assign long_frame = take && at_last && !pin_last;

  // Port bit 8*lane + 7 - k carries internal bit 8*lane + k.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 8; k++) begin
        internal_data[8 * lane + k] = pin_data[8 * lane + 7 - k];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_mask[8 * lane +: 8] = {8{!at_last || last_lanes[lane]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      padding <= 1'b0;
      dropping <= 1'b0;
    end else if (open_request) begin
      word_index <= '0;
      padding <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (take || padding) begin
        word_index <= word_index + 9'd1;
      end
      padding <= (padding && !at_last) || short_frame;
      dropping <= (dropping && !(pin_valid && pin_last)) || long_frame;
    end
  end

  // INFO OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
      info_start <= 1'b0;
      info_last <= 1'b0;
      ev_tdest <= 1'b0;
      ev_short <= 1'b0;
      ev_long <= 1'b0;
    end else begin
      info_valid <= take || padding;
      info_start <= take && word_index == '0;
      info_last <= (take || padding) && at_last;
      ev_tdest <= take && word_index == '0 && pin_dest != frame_desc.pipe;
      ev_short <= short_frame;
      ev_long <= long_frame;
    end
  end

  always_ff @(posedge clk) begin
    info_data <= take ? internal_data & lane_mask : '0;
  end

  assign info_desc = frame_desc;

endmodule
