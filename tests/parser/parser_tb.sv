// Parser unit testbench

module parser_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              in_valid = 1'b0;
  logic [227:0]      in_block = '0;
  logic              flush = 1'b0;
  logic              out_valid;
  logic              out_flush;
  logic [47:0]       out_stamp;
  logic [4:0][2:0]   out_kind;
  logic [4:0]        out_first;
  logic [4:0]        out_last;
  logic [4:0]        out_body_valid;
  logic [4:0][31:0]  out_body_word;
  logic              out_tlp_end;
  logic [2:0]        out_tlp_end_index;
  logic [4:0]        out_tlp_flags;
  logic [10:0]       out_tlp_body_words;
  logic [11:0]       out_tlp_sequence;
  logic [4:0][31:0]  out_dllp_word;
  logic [4:0]        out_dllp_crc_ok;
  logic [4:0][3:0]   out_os_kind;
  logic [127:0]      out_os_symbols;
  logic [15:0]       out_os_kflags;

  parser dut (.*);

  always #8 clk = ~clk;

  integer stimulus;
  integer observed;
  integer flushes_sent;
  integer flushes_seen;

  // Record every reported result
  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        for (int k = 0; k < 5; k++) begin
          $fdisplay(observed, "S %012h %0d %0d %0d %0d %08h %08h %0d %0d", out_stamp + 48'(k),
                    out_kind[k], out_first[k], out_last[k], out_body_valid[k], out_body_word[k],
                    out_dllp_word[k], out_dllp_crc_ok[k], out_os_kind[k]);
          if (out_kind[k] == 3'd2 && out_last[k] &&
              (out_os_kind[k] == 4'd1 || out_os_kind[k] == 4'd2 || out_os_kind[k] == 4'd6))
            $fdisplay(observed, "O %032h %04h", out_os_symbols, out_os_kflags);
        end
      end
      if (out_tlp_end) begin
        if (out_valid)
          $fdisplay(observed, "T %012h %0d %02h %03h %03h", out_stamp, out_tlp_end_index,
                    out_tlp_flags, out_tlp_body_words, out_tlp_sequence);
        else
          $fdisplay(observed, "T FLUSH %0d %02h %03h %03h", out_tlp_end_index,
                    out_tlp_flags, out_tlp_body_words, out_tlp_sequence);
      end
      if (out_flush) begin
        $fdisplay(observed, "F");
        flushes_seen = flushes_seen + 1;
      end
    end
  end

  task automatic idle_cycles(input integer count);
    for (integer i = 0; i < count; i++) @(negedge clk);
  endtask

  // Run the stimulus file
  initial begin
    string stimulus_path;
    string observed_path;
    string command;
    string name;
    integer gap;
    integer status;
    integer waited;
    logic [227:0] block;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("observed=%s", observed_path)) begin
      $display("parser_tb: +stimulus= and +observed= are required");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    observed = $fopen(observed_path, "w");
    if (stimulus == 0 || observed == 0) begin
      $display("parser_tb: cannot open %s or %s", stimulus_path, observed_path);
      $finish;
    end
    flushes_sent = 0;
    flushes_seen = 0;

    forever begin
      status = $fscanf(stimulus, "%s", command);
      if (status != 1) break;

      if (command == "C") begin
        // Reset between cases
        status = $fscanf(stimulus, "%s", name);
        @(negedge clk);
        rst_n = 1'b0;
        idle_cycles(3);
        rst_n = 1'b1;
        flushes_sent = 0;
        flushes_seen = 0;
        $fdisplay(observed, "C %s", name);
        $display("parser_tb: case %s", name);
        idle_cycles(2);
      end else if (command == "B") begin
        status = $fscanf(stimulus, "%d %h", gap, block);
        if (status != 2) begin
          $fdisplay(observed, "X unparsed block line");
          break;
        end
        idle_cycles(gap);
        in_valid = 1'b1;
        in_block = block;
        @(negedge clk);
        in_valid = 1'b0;
        in_block = '0;
      end else if (command == "F") begin
        status = $fscanf(stimulus, "%d", gap);
        idle_cycles(gap);
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        flushes_sent = flushes_sent + 1;
      end else if (command == "E") begin
        // Wait for every flush to come out, then for trailing results
        waited = 0;
        while (flushes_seen < flushes_sent && waited < 5000) begin
          @(negedge clk);
          waited = waited + 1;
        end
        if (flushes_seen < flushes_sent) $fdisplay(observed, "X timeout waiting for out_flush");
        idle_cycles(40);
        $fdisplay(observed, "E");
      end else begin
        $fdisplay(observed, "X unknown command %s", command);
        break;
      end
    end
    $fdisplay(observed, "D");
    $fclose(observed);
    $finish;
  end

endmodule
