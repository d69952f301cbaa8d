// Front-end board model
`timescale 1ns / 1fs

module frontend_model #(
  parameter        NAME           = "a",
  parameter real   WORD_PERIOD_NS = 7.0 / 0.6,
  parameter real   WORD_PPM       = 0.0,
  parameter real   LINK_PPM       = 0.0,
  parameter real   START_NS       = 100.0,
  parameter int    MAX_LINES      = 262144
) (
  output logic        clk_p,
  output logic [15:0] data_p,
  output logic        finished
);

  // Clock waveform per word, bit 0 first. Its phase against the word is not used by the receiver.
  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;
  localparam int LINE_SYMBOLS = 0;
  localparam int LINE_DOWN    = 1;
  localparam int LINE_UP      = 2;

  int         line_kind   [MAX_LINES];
  int         line_value  [MAX_LINES];
  logic [8:0] line_symbol [MAX_LINES][4];
  int         line_count;
  string      wire_file;
  string      time_file;
  real        word_ppm;
  real        link_ppm;
  int         data_delay;
  int         slip_at;
  int         slip_bits;
  int         passes;
  logic       slip_done;

  // Take files, clock offsets, the data delay against the clock and a word
  // boundary slip from the command line
  initial begin
    wire_file  = {"wire_", NAME, ".txt"};
    time_file  = "";
    word_ppm   = WORD_PPM;
    link_ppm   = LINK_PPM;
    data_delay = 0;
    slip_at    = -1;
    slip_bits  = 1;
    passes     = 1;
    slip_done  = 1'b0;
    void'($value$plusargs({"wire_", NAME, "=%s"}, wire_file));
    void'($value$plusargs({"time_", NAME, "=%s"}, time_file));
    void'($value$plusargs({"word_ppm_", NAME, "=%f"}, word_ppm));
    void'($value$plusargs({"link_ppm_", NAME, "=%f"}, link_ppm));
    void'($value$plusargs({"bit_delay_", NAME, "=%d"}, data_delay));
    void'($value$plusargs({"slip_at_", NAME, "=%d"}, slip_at));
    void'($value$plusargs({"slip_bits_", NAME, "=%d"}, slip_bits));
    void'($value$plusargs({"passes_", NAME, "=%d"}, passes));
  end

  // Read the wire stream
  task automatic load_stream();
    int    handle;
    int    fields;
    string text;
    string word_text;
    logic [8:0] lane [4];
    int    value;
    handle = $fopen(wire_file, "r");
    if (handle == 0) begin
      $display("frontend_model: cannot open %s", wire_file);
      $fatal(1);
    end
    line_count = 0;
    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() == 0 || text.substr(0, 0) == "#" || text == "\n") continue;
      fields = $sscanf(text, "%s %h", word_text, value);
      if (word_text == "down" && fields == 2) begin
        line_kind[line_count]  = LINE_DOWN;
        line_value[line_count] = value;
      end else if (word_text == "up") begin
        line_kind[line_count] = LINE_UP;
      end else begin
        fields = $sscanf(text, "%h %h %h %h", lane[0], lane[1], lane[2], lane[3]);
        if (fields != 4) begin
          $display("frontend_model: bad line '%s' in %s", text, wire_file);
          $fatal(1);
        end
        line_kind[line_count] = LINE_SYMBOLS;
        for (int l = 0; l < 4; l++) line_symbol[line_count][l] = lane[l];
      end
      line_count++;
      if (line_count == MAX_LINES) begin
        $display("frontend_model: %s longer than %0d lines", wire_file, MAX_LINES);
        $fatal(1);
      end
    end
    $fclose(handle);
    $display("frontend_model: %s, %0d lines", wire_file, line_count);
  endtask

  // Quiet words with the clock running before a stop
  localparam int STOP_QUIET_WORDS = 32;

  real    word_period;
  real    bit_period;
  real    slots_per_word;
  real    credit;
  real    word_start;
  int     line;
  int     symbol_index;
  int     time_handle;
  int     stop_symbols;
  int     slots;
  int     pass;
  logic [111:0]     word;
  logic [7:0][15:0] data_history;

  // Send the word bit by bit, earliest bit first, with the data pairs
  // data_delay bit times behind the clock
  task automatic send_word();
    for (int t = 0; t < 7; t++) begin
      if (word_start + t * bit_period > $realtime) #(word_start + t * bit_period - $realtime);
      clk_p = CLOCK_PATTERN[t];
      for (int p = 0; p < 16; p++) data_history[0][p] = word[7 * p + t];
      data_p       = data_history[data_delay];
      data_history = {data_history[6:0], 16'd0};
    end
    word_start = word_start + word_period;
  endtask

  initial begin
    clk_p    = 1'b0;
    data_p   = '0;
    finished = 1'b0;
    #0;
    load_stream();
    $display("frontend_model: %s word clock %0.1f ppm, link %0.1f ppm", wire_file, word_ppm, link_ppm);
    time_handle = 0;
    if (time_file != "") time_handle = $fopen(time_file, "w");
    word_period    = WORD_PERIOD_NS / (1.0 + word_ppm * 1.0e-6);
    bit_period     = word_period / 7.0;
    slots_per_word = word_period * 0.25 * (1.0 + link_ppm * 1.0e-6);
    credit         = 0.0;
    word_start     = START_NS;
    line           = 0;
    symbol_index   = 0;
    pass           = 1;
    data_history   = '0;
    if (data_delay < 0 || data_delay > 7) $fatal(1, "frontend_model: bit delay %0d outside 0 to 7", data_delay);
    if (data_delay != 0) $display("frontend_model: %s data %0d bit times behind the clock", wire_file, data_delay);

    forever begin
      // Move the word boundary of the data against the clock once
      if (slip_at >= 0 && symbol_index >= slip_at && !slip_done) begin
        slip_done  = 1'b1;
        data_delay = data_delay + slip_bits;
        if (data_delay < 0 || data_delay > 7) $fatal(1, "frontend_model: bit delay %0d outside 0 to 7", data_delay);
        $display("frontend_model: %s word boundary slipped by %0d bits at %0.1f ns, symbol time %0d",
                 wire_file, slip_bits, $realtime, symbol_index);
      end

      // Start the stream again for another pass
      if (line >= line_count && pass < passes) begin
        line = 0;
        pass++;
      end

      // Fill the word at the link's symbol rate
      word         = '0;
      word[111]    = 1'b1;
      slots        = 0;
      stop_symbols = 0;
      credit       = credit + slots_per_word;
      while (slots < 3 && credit >= 1.0 && line < line_count && line_kind[line] == LINE_SYMBOLS) begin
        for (int l = 0; l < 4; l++) word[36 * slots + 9 * l +: 9] = line_symbol[line][l];
        word[108 + slots] = 1'b1;
        if (time_handle != 0) $fdisplay(time_handle, "%0d %0.4f", symbol_index, word_start + data_delay * bit_period);
        symbol_index++;
        slots++;
        line++;
        credit = credit - 1.0;
      end
      if (line < line_count && line_kind[line] == LINE_DOWN) begin
        stop_symbols = line_value[line];
        line++;
      end
      if (line >= line_count && pass == passes && !finished) begin
        finished = 1'b1;
        if (time_handle != 0) $fclose(time_handle);
        time_handle = 0;
      end

      send_word();

      // Keep the clock running with every slot invalid, then stop it for a link down
      if (stop_symbols != 0) begin
        word      = '0;
        word[111] = 1'b1;
        repeat (STOP_QUIET_WORDS) send_word();
        if (word_start > $realtime) #(word_start - $realtime);
        clk_p  = 1'b0;
        data_p = '0;
        word_start = word_start + stop_symbols * 4.0;
        credit = 0.0;
        if (line < line_count && line_kind[line] == LINE_UP) line++;
        $display("frontend_model: %s clock stopped at %0.1f ns for %0d symbol times",
                 wire_file, $realtime, stop_symbols);
      end
    end
  end

endmodule
