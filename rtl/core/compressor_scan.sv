// Compressor block scan
module compressor_scan
  import analyzer_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              parse_valid,
  input  logic              parse_flush,
  input  logic [47:0]       parse_stamp,
  input  logic [4:0][2:0]   parse_kind,
  input  logic [4:0]        parse_first,
  input  logic [4:0]        parse_last,
  input  logic [4:0][31:0]  parse_dllp_word,
  input  logic [4:0][3:0]   parse_os_kind,
  input  logic              capture_open,
  input  logic [47:0]       window_start,
  input  logic              window_end_valid,
  input  logic [47:0]       window_end,
  output logic [4:0]        window_flags,
  output logic [4:0][4:0]   element_length,
  output logic [4:0][2:0]   element_origin,
  output logic [4:0]        element_origin_window,
  output logic              ts_end,
  output logic [4:0]        carried_length,
  output logic              carried_window,
  output logic [47:0]       carried_stamp,
  output logic [9:0]        word_equal
);

  logic [48:0] start_margin, end_margin;

  // Find which symbol times fall inside the capture window
  always_comb begin
    start_margin = {1'b0, parse_stamp} - {1'b0, window_start};
    end_margin   = {1'b0, window_end} - {1'b0, parse_stamp};
    for (int k = 0; k < 5; k++) begin
      logic after_start, before_end;
      after_start = !start_margin[48]
                    || (&start_margin[48:3] && {1'b0, start_margin[2:0]} >= 4'(8 - k));
      before_end  = !window_end_valid
                    || (!end_margin[48] && (|end_margin[47:3] || {1'b0, end_margin[2:0]} > 4'(k)));
      window_flags[k] = (capture_open || window_end_valid) && after_start && before_end;
    end
  end

  // Measure each element from its first symbol time, which may lie in an earlier block
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      element_length[k]        = (carried_length > 5'd26) ? 5'd31 : carried_length + 5'(k + 1);
      element_origin[k]        = 3'd5;
      element_origin_window[k] = carried_window;
      for (int j = 0; j < 5; j++) begin
        if (j <= k && parse_first[j]) begin
          element_length[k]        = 5'(k - j + 1);
          element_origin[k]        = 3'(j);
          element_origin_window[k] = window_flags[j];
        end
      end
    end
  end

  // Spot the end of a 16-symbol-time set with content
  always_comb begin
    ts_end = 1'b0;
    for (int k = 0; k < 5; k++)
      if (parse_last[k] && parse_kind[k] == ST_OS && element_length[k] == 5'd16 && parse_os_kind[k] != OS_EIEOS)
        ts_end = 1'b1;
  end

  // Compare each DLLP word with the earlier words of its block
  for (genvar k = 1; k < 5; k++) begin : later
    for (genvar j = 0; j < k; j++) begin : earlier
      assign word_equal[k * (k - 1) / 2 + j] = parse_dllp_word[k] == parse_dllp_word[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_length <= 5'd0;
      carried_window <= 1'b0;
      carried_stamp  <= 48'd0;
    end else if (parse_valid) begin
      carried_length <= element_length[4];
      carried_window <= element_origin_window[4];
      for (int j = 0; j < 5; j++)
        if (element_origin[4] == 3'(j)) carried_stamp <= parse_stamp + 48'(j);
    end else if (parse_flush) begin
      carried_length <= 5'd0;
    end
  end

endmodule
