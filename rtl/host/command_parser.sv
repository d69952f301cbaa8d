// Host command parser
module command_parser #(
  parameter int ACCEPT_TIMEOUT = 65536,
  parameter int HOLD_TIMEOUT   = 131072
) (
  input  logic        usb_clk,
  input  logic        usb_rst_n,

  // Byte streams
  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  output logic        rx_ready,
  output logic [3:0]  rx_wanted,
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  input  logic        tx_ready,

  // Register crossing
  input  logic        core_ready,
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        request_ready,
  input  logic        reply_valid,
  input  logic [31:0] reply_data,
  input  logic [7:0]  reply_status,

  // Readback
  output logic        read_request,
  output logic [24:0] read_first_word,
  output logic [25:0] read_word_count,
  input  logic        read_accepted,
  input  logic        read_data_valid,
  input  logic [31:0] read_data,
  output logic        read_data_taken,
  output logic        read_abort,
  input  logic        read_abort_done
);

  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ  = 8'h02;
  localparam logic [7:0] CMD_TRACE = 8'h03;

  localparam logic [7:0] STATUS_DONE       = 8'd0;
  localparam logic [7:0] STATUS_BUSY       = 8'd1;
  localparam logic [7:0] STATUS_UNKNOWN    = 8'd3;
  localparam logic [7:0] STATUS_UNREADABLE = 8'd4;
  localparam logic [7:0] STATUS_RANGE      = 8'd5;

  localparam logic [7:0] ADDRESS_STATUS       = 8'h02;
  localparam logic [7:0] ADDRESS_TRACE_LENGTH = 8'h05;
  localparam logic [7:0] ADDRESS_DOMAIN_RESET = 8'h08;

  localparam logic [32:0] MAX_WORDS = 33'd33554432;

  typedef enum logic [3:0] {
    PARSE_ABORT,
    PARSE_OPCODE,
    PARSE_FIELDS,
    PARSE_EXECUTE,
    PARSE_REQUEST,
    PARSE_REPLY_WAIT,
    PARSE_REPLY,
    PARSE_READ_REQUEST,
    PARSE_READ_LAST,
    PARSE_SEND,
    PARSE_STREAM,
    PARSE_HOLD
  } parse_state_t;

  // Register accesses made for a trace read
  typedef enum logic [1:0] {
    ACCESS_HOST,
    ACCESS_STATUS,
    ACCESS_LENGTH
  } access_t;

  parse_state_t state;
  access_t      access;
  logic [7:0]   opcode;
  logic [3:0]   fields_left;
  logic [63:0]  fields;
  logic         hold_after_reply;
  logic         stream_after_reply;

  // Output shift register, shared by replies and trace words
  logic [47:0]  out_bytes;
  logic [2:0]   out_left;
  logic [25:0]  words_left;
  logic         words_done;

  // Copy the reply, because a core reset clears the crossing's own copy
  logic [7:0]   reply_status_held;
  logic [31:0]  reply_data_held;
  logic [16:0]  wait_count;

  // Decode the collected fields
  logic [7:0]  write_address;
  logic [31:0] write_value;
  logic [7:0]  read_address;
  logic [31:0] trace_first;
  logic [31:0] trace_count;

  assign write_address = fields[31:24];
  assign write_value   = fields[63:32];
  assign read_address  = fields[63:56];
  assign trace_first   = fields[31:0];
  assign trace_count   = fields[63:32];

  // Check the trace range over three cycles: the end and the count limits once the fields are in,
  // the end against the length one cycle after the reply, and the decision in the next
  logic [32:0] trace_end;
  logic        count_bad;
  logic        range_over;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      trace_end  <= '0;
      count_bad  <= 1'b0;
      range_over <= 1'b0;
    end else begin
      trace_end  <= {1'b0, trace_first} + {1'b0, trace_count};
      count_bad  <= trace_count == '0 || {1'b0, trace_count} > MAX_WORDS;
      range_over <= trace_end > {1'b0, reply_data};
    end
  end

  // Spot a DOMAIN_RESET write of the USB domain
  logic usb_reset_write;

  assign usb_reset_write = (opcode == CMD_WRITE) && (request_address == ADDRESS_DOMAIN_RESET) &&
                           request_data[2];

  // Stream handshakes
  logic rx_take;
  logic tx_take;
  logic word_load;

  assign rx_ready  = (state == PARSE_OPCODE) || (state == PARSE_FIELDS);
  assign rx_take   = rx_valid && rx_ready;

  // Ask the port for no byte beyond the end of the command, so later commands wait in the
  // bridge, where a USB reset cannot lose them
  assign rx_wanted = (state == PARSE_OPCODE) ? 4'd1 : (state == PARSE_FIELDS) ? fields_left : 4'd0;
  assign tx_valid  = (out_left != '0);
  assign tx_data   = out_bytes[7:0];
  assign tx_take   = tx_valid && tx_ready;

  // Load the next word as the last byte of the previous one leaves
  assign word_load = (state == PARSE_STREAM) && !words_done && read_data_valid &&
                     ((out_left == '0) || ((out_left == 3'd1) && tx_ready));
  assign read_data_taken = word_load;

  assign request_valid = (state == PARSE_REQUEST) && core_ready;
  assign read_request  = (state == PARSE_READ_REQUEST);
  assign read_abort    = (state == PARSE_ABORT);

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      state              <= PARSE_ABORT;
      access             <= ACCESS_HOST;
      opcode             <= '0;
      fields_left        <= '0;
      fields             <= '0;
      hold_after_reply   <= 1'b0;
      stream_after_reply <= 1'b0;
      out_bytes          <= '0;
      out_left           <= '0;
      words_left         <= '0;
      words_done         <= 1'b1;
      reply_status_held  <= '0;
      reply_data_held    <= '0;
      wait_count         <= '0;
      request_write      <= 1'b0;
      request_address    <= '0;
      request_data       <= '0;
      read_first_word    <= '0;
      read_word_count    <= '0;
    end else begin
      if (tx_take) begin
        out_bytes <= {8'h00, out_bytes[47:8]};
        out_left  <= out_left - 1'b1;
      end

      case (state)
        // Wait for the readback side to empty after a USB reset
        PARSE_ABORT: begin
          if (read_abort_done) state <= PARSE_OPCODE;
        end

        PARSE_OPCODE: begin
          if (rx_take) begin
            opcode <= rx_data;
            case (rx_data)
              CMD_WRITE: begin fields_left <= 4'd5; state <= PARSE_FIELDS; end
              CMD_READ:  begin fields_left <= 4'd1; state <= PARSE_FIELDS; end
              CMD_TRACE: begin fields_left <= 4'd8; state <= PARSE_FIELDS; end
              default: begin
                out_bytes <= {32'h0, STATUS_UNKNOWN, 8'hFF};
                out_left  <= 3'd2;
                state     <= PARSE_SEND;
              end
            endcase
          end
        end

        PARSE_FIELDS: begin
          if (rx_take) begin
            fields      <= {rx_data, fields[63:8]};
            fields_left <= fields_left - 1'b1;
            if (fields_left == 4'd1) state <= PARSE_EXECUTE;
          end
        end

        PARSE_EXECUTE: begin
          hold_after_reply   <= 1'b0;
          stream_after_reply <= 1'b0;
          if (!core_ready) begin
            out_bytes <= {32'h0, STATUS_BUSY, opcode | 8'h80};
            out_left  <= (opcode == CMD_READ) ? 3'd6 : 3'd2;
            state     <= PARSE_SEND;
          end else begin
            state <= PARSE_REQUEST;
            if (opcode == CMD_TRACE) begin
              access          <= ACCESS_STATUS;
              request_write   <= 1'b0;
              request_address <= ADDRESS_STATUS;
              request_data    <= '0;
            end else begin
              access          <= ACCESS_HOST;
              request_write   <= (opcode == CMD_WRITE);
              request_address <= (opcode == CMD_WRITE) ? write_address : read_address;
              request_data    <= write_value;
            end
          end
        end

        // A core reset at any point of the access makes the answer busy. A busy USB reset write
        // may still have reached reset control, so it holds the port as an accepted one does.
        PARSE_REQUEST: begin
          if (!core_ready) begin
            out_bytes        <= {32'h0, STATUS_BUSY, opcode | 8'h80};
            out_left         <= (opcode == CMD_READ) ? 3'd6 : 3'd2;
            hold_after_reply <= usb_reset_write;
            state            <= PARSE_SEND;
          end else if (request_ready) begin
            state <= PARSE_REPLY_WAIT;
          end
        end

        PARSE_REPLY_WAIT: begin
          if (!core_ready) begin
            out_bytes        <= {32'h0, STATUS_BUSY, opcode | 8'h80};
            out_left         <= (opcode == CMD_READ) ? 3'd6 : 3'd2;
            hold_after_reply <= usb_reset_write;
            state            <= PARSE_SEND;
          end else if (reply_valid) begin
            reply_status_held <= reply_status;
            reply_data_held   <= reply_data;
            state             <= PARSE_REPLY;
          end
        end

        PARSE_REPLY: begin
          case (access)
            ACCESS_HOST: begin
              if (opcode == CMD_READ) begin
                out_bytes <= {(reply_status_held == STATUS_DONE) ? reply_data_held : 32'h0,
                              reply_status_held, 8'h82};
                out_left  <= 3'd6;
              end else begin
                out_bytes <= {32'h0, reply_status_held, 8'h81};
                out_left  <= 3'd2;
              end
              hold_after_reply <= usb_reset_write && (reply_status_held == STATUS_DONE);
              state <= PARSE_SEND;
            end

            // Readable only when stopped, drained, ready and valid
            ACCESS_STATUS: begin
              if (reply_status_held != STATUS_DONE) begin
                out_bytes <= {32'h0, STATUS_BUSY, 8'h83};
                out_left  <= 3'd2;
                state     <= PARSE_SEND;
              end else if (reply_data_held[0] || reply_data_held[1] || !reply_data_held[2] ||
                           reply_data_held[7]) begin
                out_bytes <= {32'h0, STATUS_UNREADABLE, 8'h83};
                out_left  <= 3'd2;
                state     <= PARSE_SEND;
              end else begin
                access          <= ACCESS_LENGTH;
                request_address <= ADDRESS_TRACE_LENGTH;
                state           <= PARSE_REQUEST;
              end
            end

            default: begin
              if (reply_status_held != STATUS_DONE) begin
                out_bytes <= {32'h0, STATUS_BUSY, 8'h83};
                out_left  <= 3'd2;
                state     <= PARSE_SEND;
              end else if (count_bad || range_over) begin
                out_bytes <= {32'h0, STATUS_RANGE, 8'h83};
                out_left  <= 3'd2;
                state     <= PARSE_SEND;
              end else begin
                read_first_word <= trace_first[24:0];
                read_word_count <= trace_count[25:0];
                wait_count      <= '0;
                state           <= PARSE_READ_REQUEST;
              end
            end
          endcase
        end

        // Give up on a readback side that never accepts. The acceptance comes from a register,
        // so the request is withdrawn a cycle before giving up, and a late acceptance still counts.
        PARSE_READ_REQUEST, PARSE_READ_LAST: begin
          wait_count <= wait_count + 1'b1;
          if (read_accepted) begin
            out_bytes          <= {32'h0, STATUS_DONE, 8'h83};
            out_left           <= 3'd2;
            words_left         <= read_word_count;
            words_done         <= 1'b0;
            stream_after_reply <= 1'b1;
            state              <= PARSE_SEND;
          end else if (state == PARSE_READ_LAST) begin
            out_bytes <= {32'h0, STATUS_UNREADABLE, 8'h83};
            out_left  <= 3'd2;
            state     <= PARSE_SEND;
          end else if (wait_count == 17'(ACCEPT_TIMEOUT - 1)) begin
            state <= PARSE_READ_LAST;
          end
        end

        PARSE_SEND: begin
          wait_count <= '0;
          if (tx_take && out_left == 3'd1) begin
            if (stream_after_reply)    state <= PARSE_STREAM;
            else if (hold_after_reply) state <= PARSE_HOLD;
            else                       state <= PARSE_OPCODE;
          end
        end

        PARSE_STREAM: begin
          if (word_load) begin
            out_bytes  <= {16'h0, read_data};
            out_left   <= 3'd4;
            words_left <= words_left - 1'b1;
            words_done <= words_left == 26'd1;
          end else if (words_done && out_left == '0) begin
            state <= PARSE_OPCODE;
          end
        end

        // Take no command until the USB reset that was just acknowledged
        PARSE_HOLD: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 17'(HOLD_TIMEOUT - 1)) state <= PARSE_OPCODE;
        end

        default: state <= PARSE_ABORT;
      endcase
    end
  end

endmodule
