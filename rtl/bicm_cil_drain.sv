// Drain of full banks to the east cell port, in ring order and one whole bank per burst.
module bicm_cil_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_async_n,

  // BANKS
  input  logic [5:0]       bank_full,
  input  logic [5:0][15:0] bank_user,     // {block, pipe} of every bank
  output logic             bank_freed,    // word 506 of a bank was transferred
  output logic [2:0]       freed_bank,

  // READS ON PORT 0
  output logic [5:0]       read_next,     // bank read in the next cycle
  output logic [8:0]       read_address,
  input  logic [5:0][31:0] read_data,

  // CELLS OUT
  output logic [31:0]      e_cell_tdata,
  output logic             e_cell_tvalid,
  input  logic             e_cell_tready,
  output logic             e_cell_tlast,
  output logic [15:0]      e_cell_tuser
);

  localparam logic [2:0] LAST_BANK = 3'd5;
  localparam logic [8:0] LAST_WORD = 9'd506;
  localparam logic [31:0] LAST_WORD_BITS = 32'h000000ff;  // bits 0..7 of word 506 end the block

  // Reads are issued from registered state only, so a word is counted from its issue decision until it
  // leaves the output register: five cycles. Five words in flight keep the port busy every cycle, and the
  // buffer plus the output register can hold all five when the port stalls.
  localparam int LIMIT = 5;
  localparam int DEPTH = 4;

  typedef struct packed {
    logic        last;
    logic [2:0]  bank;
    logic [31:0] data;
  } beat_t;

  // READ ISSUE
  logic [2:0] drain_bank;
  logic [8:0] next_word;
  logic [2:0] outstanding;
  logic       current_full;
  logic       issue;
  logic       transfer;
  logic       output_valid;  // e_cell_tvalid as the core sees it

  always_comb begin
    current_full = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (drain_bank == 3'(k)) begin
        current_full = bank_full[k];
      end
    end
  end

  assign issue = current_full && (outstanding < 3'(LIMIT));
  assign transfer = output_valid && e_cell_tready;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      read_next[k] = issue && (drain_bank == 3'(k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bank <= 3'd0;
      next_word <= 9'd0;
      outstanding <= 3'd0;
    end else begin
      if (issue) begin
        if (next_word == LAST_WORD) begin
          next_word <= 9'd0;
          drain_bank <= (drain_bank == LAST_BANK) ? 3'd0 : drain_bank + 3'd1;
        end else begin
          next_word <= next_word + 9'd1;
        end
      end
      outstanding <= outstanding + 3'(issue) - 3'(transfer);
    end
  end

  // READ PIPELINE
  // Address in cycle a, macro output in cycle a + 1, bank register in cycle a + 2.
  // The macros launch read data after the falling edge, so each bank's data is registered at its own pins
  // and the six-way select follows in cycle a + 2, where the word goes to the buffer or the output register.
  logic             address_valid;
  logic [2:0]       address_bank;
  logic             address_last;
  logic             data_valid;
  logic [2:0]       data_bank;
  logic             data_last;
  logic [5:0][31:0] bank_data;
  logic             channel_valid;
  logic [2:0]       channel_bank;
  logic             channel_last;
  beat_t            channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
      channel_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      data_valid <= address_valid;
      channel_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= next_word;
      address_bank <= drain_bank;
      address_last <= next_word == LAST_WORD;
    end
    data_bank <= address_bank;
    data_last <= address_last;
    for (int k = 0; k < 6; k++) begin
      if (data_valid && (data_bank == 3'(k))) begin
        bank_data[k] <= read_data[k];
      end
    end
    if (data_valid) begin
      channel_bank <= data_bank;
      channel_last <= data_last;
    end
  end

  assign channel.last = channel_last;
  assign channel.bank = channel_bank;
  assign channel.data = bank_data[channel_bank] & (channel_last ? LAST_WORD_BITS : 32'hffffffff);

  // SKID BUFFER
  beat_t      buffer [DEPTH];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic       load;
  logic       pop;
  logic       push;
  beat_t      next_beat;

  assign load = !output_valid || e_cell_tready;
  assign pop = load && (count != 3'd0);
  assign push = channel_valid && !(load && (count == 3'd0));
  assign next_beat = (count != 3'd0) ? buffer[head] : channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Every word from the channel is written at the tail, so the write does not wait for e_cell_tready. A word
  // that goes straight to the output register leaves the tail where it was. The slot is always free,
  // because with the read limit a word in the channel means at most three in the buffer.
  always_ff @(posedge clk) begin
    if (channel_valid) begin
      buffer[tail] <= channel;
    end
  end

  // OUTPUT REGISTER
  // e_cell_tready reaches the output register, the buffer pointers and the counts, and nothing else.
  logic [2:0] output_bank;

  logic output_valid_next;

  assign output_valid_next = load ? (count != 3'd0) || channel_valid : output_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      e_cell_tlast <= 1'b0;
      bank_freed <= 1'b0;
    end else begin
      output_valid <= output_valid_next;
      if (load) begin
        e_cell_tlast <= next_beat.last && ((count != 3'd0) || channel_valid);
      end
      bank_freed <= e_cell_tvalid && e_cell_tready && e_cell_tlast;
    end
  end

  // PIN VALID
  // The pin's copy of output_valid, cleared at once by the reset. A block is freed and
  // counted only on a last beat that the pin shows transferring. The output register
  // loads on output_valid, which changes only at edges, because its data flops have no
  // reset. The pin stays low until the core has left reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      e_cell_tvalid <= 1'b0;
    end else begin
      e_cell_tvalid <= rst_n && output_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      e_cell_tdata <= next_beat.data;
      e_cell_tuser <= bank_user[next_beat.bank];
      output_bank <= next_beat.bank;
    end
    freed_bank <= output_bank;
  end

endmodule
