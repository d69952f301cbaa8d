// Record merge
module merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              active,
  input  logic              packer_ready,

  input  logic              a_head_valid,
  input  logic [95:0]       a_head_words,
  input  logic [10:0]       a_head_length,
  input  logic              a_bound0_valid,
  input  logic [47:0]       a_bound0,
  input  logic              a_bound1_valid,
  input  logic [47:0]       a_bound1,
  output logic              a_pop,

  input  logic              b_head_valid,
  input  logic [95:0]       b_head_words,
  input  logic [10:0]       b_head_length,
  input  logic              b_bound0_valid,
  input  logic [47:0]       b_bound0,
  input  logic              b_bound1_valid,
  input  logic [47:0]       b_bound1,
  output logic              b_pop,

  input  logic              control_valid,
  input  logic [4:0][31:0]  control_words,
  output logic              control_taken,
  output logic              busy,

  output logic              out_valid,
  output logic              out_discard,
  output logic [1:0]        out_slot_valid,
  output logic [1:0]        out_direction,
  output logic [1:0][1:0]   out_header_count,
  output logic [1:0][10:0]  out_body_count,
  output logic [2:0][31:0]  out_first_words,
  output logic [2:0][31:0]  out_second_words
);

  // Record lengths
  logic [10:0] a_length, b_length;
  logic [10:0] a_body, b_body;
  logic        a_short, b_short;
  logic        pair_fits;

  assign a_length = a_head_length;
  assign b_length = b_head_length;
  assign a_body   = (a_length > 11'd3) ? a_length - 11'd3 : 11'd0;
  assign b_body   = (b_length > 11'd3) ? b_length - 11'd3 : 11'd0;
  assign a_short  = (a_length <= 11'd16);
  assign b_short  = (b_length <= 11'd16);
  assign pair_fits = a_short && b_short && ({1'b0, a_length[4:0]} + {1'b0, b_length[4:0]} <= 6'd16);

  // Order tests
  logic a_before_b, b_before_a_next, a_before_b_next;
  logic a_first, b_first, b_second, a_second;

  assign a_before_b      = (a_bound0 <= b_bound0);
  assign b_before_a_next = (b_bound0 < a_bound1);
  assign a_before_b_next = (a_bound0 <= b_bound1);

  assign a_first  = a_head_valid && b_bound0_valid && a_before_b;
  assign b_first  = b_head_valid && a_bound0_valid && !a_before_b;
  assign b_second = b_head_valid && a_bound1_valid && b_before_a_next && pair_fits;
  assign a_second = a_head_valid && b_bound1_valid && a_before_b_next && pair_fits;

  // Long record state
  logic        continuing;
  logic        continue_direction;
  logic [10:0] remaining;

  logic        next_continuing;
  logic        next_continue_direction;
  logic [10:0] next_remaining;

  logic              next_valid;
  logic              next_discard;
  logic [1:0]        next_slot_valid;
  logic [1:0]        next_direction;
  logic [1:0][1:0]   next_header_count;
  logic [1:0][10:0]  next_body_count;
  logic              next_first_b;
  logic              next_control;

  assign busy = continuing;

  // Choose this cycle's slots
  always_comb begin
    a_pop = 1'b0;
    b_pop = 1'b0;
    control_taken = 1'b0;
    next_continuing = continuing;
    next_continue_direction = continue_direction;
    next_remaining = remaining;
    next_valid = 1'b0;
    next_discard = 1'b0;
    next_slot_valid = 2'b00;
    next_direction = 2'b00;
    next_header_count = '0;
    next_body_count = '0;
    next_first_b = 1'b0;
    next_control = 1'b0;

    if (continuing) begin
      if (packer_ready || !active) begin
        next_valid = 1'b1;
        next_discard = !active;
        next_slot_valid = 2'b01;
        next_direction[0] = continue_direction;
        next_body_count[0] = (remaining > 11'd16) ? 11'd16 : remaining;
        next_remaining = (remaining > 11'd16) ? remaining - 11'd16 : 11'd0;
        next_continuing = (remaining > 11'd16);
      end
    end else if (control_valid) begin
      if (packer_ready) begin
        control_taken = 1'b1;
        next_valid = 1'b1;
        // Split it over both slots, so no slot carries more than three header words
        next_slot_valid = 2'b11;
        next_direction = 2'b10;
        next_header_count = {2'd2, 2'd3};
        next_control = 1'b1;
      end
    end else if (!active) begin
      // Drop whatever is committed while no capture runs
      a_pop = a_head_valid;
      b_pop = b_head_valid;
      next_valid = a_head_valid || b_head_valid;
      next_discard = 1'b1;
      next_slot_valid = {b_head_valid, a_head_valid};
      next_direction = 2'b10;
      next_header_count = {2'd3, 2'd3};
      next_body_count = {b_body, a_body};
    end else if (packer_ready && (a_first || b_first)) begin
      next_valid = 1'b1;
      next_slot_valid[0] = 1'b1;
      next_header_count[0] = 2'd3;
      if (a_first) begin
        a_pop = 1'b1;
        next_direction[0] = 1'b0;
        if (!a_short) begin
          next_body_count[0] = 11'd13;
          next_continuing = 1'b1;
          next_continue_direction = 1'b0;
          next_remaining = a_body - 11'd13;
        end else begin
          next_body_count[0] = a_body;
        end
        if (b_second) begin
          b_pop = 1'b1;
          next_slot_valid[1] = 1'b1;
          next_direction[1] = 1'b1;
          next_header_count[1] = 2'd3;
          next_body_count[1] = b_body;
        end
      end else begin
        b_pop = 1'b1;
        next_direction[0] = 1'b1;
        next_first_b = 1'b1;
        if (!b_short) begin
          next_body_count[0] = 11'd13;
          next_continuing = 1'b1;
          next_continue_direction = 1'b1;
          next_remaining = b_body - 11'd13;
        end else begin
          next_body_count[0] = b_body;
        end
        if (a_second) begin
          a_pop = 1'b1;
          next_slot_valid[1] = 1'b1;
          next_direction[1] = 1'b0;
          next_header_count[1] = 2'd3;
          next_body_count[1] = a_body;
        end
      end
    end
  end

  // Register the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      continuing <= 1'b0;
      continue_direction <= 1'b0;
      remaining <= '0;
      out_valid <= 1'b0;
      out_discard <= 1'b0;
      out_slot_valid <= '0;
    end else begin
      continuing <= next_continuing;
      continue_direction <= next_continue_direction;
      remaining <= next_remaining;
      out_valid <= next_valid;
      out_discard <= next_discard;
      out_slot_valid <= next_slot_valid;
    end
  end

  // Register both heads as they are and choose after the register, which keeps
  // the choice off the fanout of the merge loop
  logic [95:0]      a_words, b_words;
  logic [4:0][31:0] held_control;
  logic             first_b, control;

  always_ff @(posedge clk) begin
    out_direction <= next_direction;
    out_header_count <= next_header_count;
    out_body_count <= next_body_count;
    a_words <= a_head_words;
    b_words <= b_head_words;
    held_control <= control_words;
    first_b <= next_first_b;
    control <= next_control;
  end

  assign out_first_words  = control ? held_control[2:0] : (first_b ? b_words : a_words);
  assign out_second_words = control ? {32'd0, held_control[4:3]} : (first_b ? a_words : b_words);

endmodule
