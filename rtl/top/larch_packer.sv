// Reads each complete block, rounds its samples to the block exponent and packs one packet per beam.
module larch_packer #(
  parameter int BEAMS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 block_unread,
  input  logic [1:0][BEAMS-1:0][3:0] block_exponent,
  input  logic [1:0][15:0]           block_sequence,
  input  logic [1:0]                 block_discontinuity,
  output logic                       block_read_done,
  output logic                       block_read_buffer,
  input  logic                       read_ready,
  output logic                       read,
  output logic                       read_buffer,
  output logic [7:0]                 block_read_addr,
  output logic [7:0]                 history_read_addr,
  input  logic [51:0]                block_data0,
  input  logic [51:0]                block_data1,
  input  logic [4*BEAMS-1:0]         history_data,
  input  logic                       credit,
  output logic                       item_issue,
  output logic                       item_noword,
  output logic                       push,
  output logic [31:0]                push_data,
  output logic                       push_last
);

  localparam int BEAM_BITS = (BEAMS > 4) ? 3 : 2;
  localparam int BEAM_SLOTS = 2 ** BEAM_BITS;
  localparam int LAST_SAMPLE = 15;
  localparam int SCALE_OFFSET = 17;
  localparam int MAX_SHIFT = 26;
  localparam int WORD_BITS = 32;
  localparam int SAMPLE_BITS = 18;

  logic                 reading;
  logic                 header_next;
  logic                 buffer;
  logic [BEAM_BITS-1:0] beam;
  logic [3:0]           sample;
  logic                 last_sample;
  logic                 last_beam;
  logic                 access_clk;
  logic                 access_valid;
  logic                 access_header;
  logic                 access_buffer;
  logic [2:0]           access_beam;
  logic                 access_last;
  logic [3:0]           access_block_exp;
  logic                 fetch_clk;
  logic                 fetch_valid;
  logic                 fetch_header;
  logic                 fetch_buffer;
  logic [2:0]           fetch_beam;
  logic                 fetch_last;
  logic [3:0]           fetch_block_exp;
  logic [51:0]          fetch_data;
  logic [3:0]           fetch_exp;
  logic [5:0]           shift_sum;
  logic [BEAM_SLOTS-1:0][3:0] exponent_slots;  // one per beam count value, zero past BEAMS
  logic [BEAM_SLOTS-1:0][3:0] history_slots;
  logic                 scale_clk;
  logic                 scale_valid;
  logic                 scale_header;
  logic                 scale_buffer;
  logic [2:0]           scale_beam;
  logic                 scale_last;
  logic [3:0]           scale_block_exp;
  logic signed [25:0]   scale_re;
  logic signed [25:0]   scale_im;
  logic [4:0]           scale_shift;
  logic                 shift_clk;
  logic                 shift_valid;
  logic                 shift_header;
  logic                 shift_buffer;
  logic [2:0]           shift_beam;
  logic                 shift_last;
  logic [3:0]           shift_block_exp;
  logic signed [25:0]   shifted_re;
  logic signed [25:0]   shifted_im;
  logic [8:0]           rounded_re;
  logic [8:0]           rounded_im;
  logic                 round_clk;
  logic                 round_valid;
  logic                 round_header;
  logic                 round_buffer;
  logic [2:0]           round_beam;
  logic                 round_last;
  logic [3:0]           round_block_exp;
  logic [8:0]           round_re;
  logic [8:0]           round_im;
  logic [31:0]          pending_bits;
  logic [4:0]           pending_count;
  logic [49:0]          merged_bits;
  logic                 word_full;
  logic [31:0]          header_word;

  // READ SEQUENCE
  // Per beam one header item, then one read per sample. A header needs no
  // memory, so it does not wait for the history port.
  assign last_sample = (sample == 4'(LAST_SAMPLE));
  assign last_beam = (beam == BEAM_BITS'(BEAMS - 1));
  assign item_issue = reading & credit & (header_next | read_ready);
  assign read = item_issue & ~header_next;
  assign read_buffer = buffer;
  assign block_read_addr = 8'({sample, beam});
  assign history_read_addr = 8'({buffer, sample});
  assign block_read_done = read & last_sample & last_beam;
  assign block_read_buffer = buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      header_next <= 1'b0;
      buffer <= 1'b0;
      beam <= '0;
      sample <= '0;
    end else if (!reading) begin
      if (block_unread[buffer]) begin
        reading <= 1'b1;
        header_next <= 1'b1;
        beam <= '0;
        sample <= '0;
      end
    end else if (item_issue) begin
      if (header_next) begin
        header_next <= 1'b0;
      end else begin
        sample <= sample + 4'd1;
        if (last_sample & last_beam) begin
          reading <= 1'b0;
          buffer <= ~buffer;
        end else if (last_sample) begin
          beam <= beam + BEAM_BITS'(1);
          header_next <= 1'b1;
        end
      end
    end
  end

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      fetch_valid <= 1'b0;
      scale_valid <= 1'b0;
      shift_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      access_valid <= item_issue;
      fetch_valid <= access_valid;
      scale_valid <= fetch_valid;
      shift_valid <= scale_valid;
      round_valid <= shift_valid;
    end
  end

  // ACCESS
  // The memories deliver the read data in this cycle, into their own
  // registers.
  larch_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (item_issue),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  assign exponent_slots = (4*BEAM_SLOTS)'(block_exponent[buffer]);

  always_ff @(posedge access_clk) begin
    access_header <= header_next;
    access_buffer <= buffer;
    access_beam <= 3'(beam);
    access_last <= last_sample;
    access_block_exp <= exponent_slots[beam];
  end

  // FETCH
  // Tags line up with the memories' read registers.
  larch_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_header <= access_header;
    fetch_buffer <= access_buffer;
    fetch_beam <= access_beam;
    fetch_last <= access_last;
    fetch_block_exp <= access_block_exp;
  end

  // SCALE
  // V / 2^(X+17) = M / 2^s with s = X + 17 - E, from 2 to 32. Rounding
  // shifts by s - 1, adds one and halves; from s = 27 on the result is 0,
  // so the shift stops at 26.
  assign fetch_data = fetch_buffer ? block_data1 : block_data0;
  assign history_slots = (4*BEAM_SLOTS)'(history_data);
  assign fetch_exp = history_slots[fetch_beam[BEAM_BITS-1:0]];
  assign shift_sum = 6'(fetch_block_exp) + 6'(SCALE_OFFSET - 1) - 6'(fetch_exp);

  larch_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_header <= fetch_header;
    scale_buffer <= fetch_buffer;
    scale_beam <= fetch_beam;
    scale_last <= fetch_last;
    scale_block_exp <= fetch_block_exp;
    scale_re <= fetch_data[25:0];
    scale_im <= fetch_data[51:26];
    if (shift_sum > 6'(MAX_SHIFT)) begin
      scale_shift <= 5'(MAX_SHIFT);
    end else begin
      scale_shift <= shift_sum[4:0];
    end
  end

  // SHIFT
  larch_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_header <= scale_header;
    shift_buffer <= scale_buffer;
    shift_beam <= scale_beam;
    shift_last <= scale_last;
    shift_block_exp <= scale_block_exp;
    shifted_re <= scale_re >>> scale_shift;
    shifted_im <= scale_im >>> scale_shift;
  end

  // ROUND
  larch_round_clamp u_round_re (
    .shifted (shifted_re),
    .rounded (rounded_re)
  );

  larch_round_clamp u_round_im (
    .shifted (shifted_im),
    .rounded (rounded_im)
  );

  larch_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (shift_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_header <= shift_header;
    round_buffer <= shift_buffer;
    round_beam <= shift_beam;
    round_last <= shift_last;
    round_block_exp <= shift_block_exp;
    round_re <= rounded_re;
    round_im <= rounded_im;
  end

  // PACK
  // Samples are appended above the pending bits, and a word leaves as soon as
  // 32 bits are pending. Sixteen samples fill nine words exactly.
  assign merged_bits = 50'(pending_bits) | (50'({round_im, round_re}) << pending_count);
  assign word_full = (pending_count >= 5'(WORD_BITS - SAMPLE_BITS));
  assign header_word = {block_sequence[round_buffer], 8'd0, block_discontinuity[round_buffer], round_beam, round_block_exp};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bits <= '0;
      pending_count <= '0;
    end else if (round_valid) begin
      if (round_header) begin
        pending_bits <= '0;
        pending_count <= '0;
      end else if (word_full) begin
        pending_bits <= 32'(merged_bits[49:32]);
        pending_count <= pending_count - 5'(WORD_BITS - SAMPLE_BITS);
      end else begin
        pending_bits <= merged_bits[31:0];
        pending_count <= pending_count + 5'(SAMPLE_BITS);
      end
    end
  end

  assign push = round_valid & (round_header | word_full);
  assign push_data = round_header ? header_word : merged_bits[31:0];
  assign push_last = ~round_header & round_last;
  assign item_noword = round_valid & ~round_header & ~word_full;

endmodule
