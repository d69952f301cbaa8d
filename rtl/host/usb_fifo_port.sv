// USB FIFO bridge port
module usb_fifo_port (
  input  logic       usb_clk,
  input  logic       usb_rst_n,

  // Bridge pins
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // Bytes from the host
  output logic       rx_valid,
  output logic [7:0] rx_data,
  input  logic       rx_ready,
  input  logic       rx_hold,

  // Bytes to the host
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  output logic       tx_ready,
  output logic       tx_order_error
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_READ,
    PORT_WRITE
  } port_state_t;

  port_state_t state;

  // Pin registers
  logic [7:0] data_in_pin;
  logic       rxf_pin_n;
  logic       txe_pin_n;
  logic [7:0] data_out_pin;
  logic       drive_pin;
  logic       rd_pin_n;
  logic       wr_pin_n;
  logic       oe_pin_n;

  assign usb_data   = drive_pin ? data_out_pin : 8'bz;
  assign usb_rd_n   = rd_pin_n;
  assign usb_wr_n   = wr_pin_n;
  assign usb_oe_n   = oe_pin_n;
  assign usb_siwu_n = 1'b1;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      data_in_pin <= '0;
      rxf_pin_n   <= 1'b1;
      txe_pin_n   <= 1'b1;
    end else begin
      data_in_pin <= usb_data;
      rxf_pin_n   <= usb_rxf_n;
      txe_pin_n   <= usb_txe_n;
    end
  end

  // Track what the bridge saw at the last edge
  logic       read_sampled;
  logic       write_sampled;
  logic [3:0] write_sampled_index;
  logic [3:0] write_pin_index;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      read_sampled        <= 1'b0;
      write_sampled       <= 1'b0;
      write_sampled_index <= '0;
    end else begin
      read_sampled        <= !rd_pin_n;
      write_sampled       <= !wr_pin_n;
      write_sampled_index <= write_pin_index;
    end
  end

  // Receive buffer
  logic [7:0] rx_buffer [8];
  logic [3:0] rx_write_ptr;
  logic [3:0] rx_read_ptr;
  logic [3:0] rx_level;
  logic       rx_byte;
  logic       rx_room;

  assign rx_byte  = read_sampled && !rxf_pin_n;
  assign rx_level = rx_write_ptr - rx_read_ptr;
  assign rx_valid = (rx_level != '0);
  assign rx_data  = rx_buffer[rx_read_ptr[2:0]];

  // Keep four places free for bytes already committed on the pins
  assign rx_room  = (rx_level < 4'd4);

  always_ff @(posedge usb_clk) begin
    if (rx_byte) rx_buffer[rx_write_ptr[2:0]] <= data_in_pin;
  end

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      rx_write_ptr <= '0;
      rx_read_ptr  <= '0;
    end else begin
      if (rx_byte) rx_write_ptr <= rx_write_ptr + 1'b1;
      if (rx_valid && rx_ready) rx_read_ptr <= rx_read_ptr + 1'b1;
    end
  end

  // Transmit buffer
  logic [7:0] tx_buffer [8];
  logic [3:0] tx_write_ptr;
  logic [3:0] tx_issue_ptr;
  logic [3:0] tx_commit_ptr;
  logic       tx_empty;

  assign tx_ready = ((tx_write_ptr - tx_commit_ptr) != 4'd8);
  assign tx_empty = (tx_write_ptr == tx_commit_ptr);

  always_ff @(posedge usb_clk) begin
    if (tx_valid && tx_ready) tx_buffer[tx_write_ptr[2:0]] <= tx_data;
  end

  // Judge the byte the bridge saw one edge ago.
  // The next byte is already on the pins by then, so a refusal shorter than two edges
  // would let the bridge take it out of order; tx_order_error records that case.
  logic fate_due;
  logic accepted;
  logic rejected;
  logic late_accept;

  assign fate_due    = write_sampled && (write_sampled_index == tx_commit_ptr);
  assign accepted    = fate_due && !txe_pin_n;
  assign rejected    = fate_due && txe_pin_n;
  assign late_accept = write_sampled && !fate_due && !txe_pin_n;

  logic tx_pending;
  logic want_write;
  logic want_read;
  logic write_in_flight;

  assign tx_pending      = (tx_issue_ptr != tx_write_ptr);
  assign want_write      = tx_pending && !txe_pin_n && !rejected;
  assign want_read       = !rxf_pin_n && rx_room && !rx_hold;
  assign write_in_flight = !wr_pin_n || write_sampled;

  // Drive the pins
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      state           <= PORT_IDLE;
      data_out_pin    <= '0;
      drive_pin       <= 1'b0;
      rd_pin_n        <= 1'b1;
      wr_pin_n        <= 1'b1;
      oe_pin_n        <= 1'b1;
      write_pin_index <= '0;
      tx_write_ptr    <= '0;
      tx_issue_ptr    <= '0;
      tx_commit_ptr   <= '0;
      tx_order_error  <= 1'b0;
    end else begin
      if (tx_valid && tx_ready) tx_write_ptr <= tx_write_ptr + 1'b1;
      if (accepted) tx_commit_ptr <= tx_commit_ptr + 1'b1;
      if (late_accept) tx_order_error <= 1'b1;

      // Resend from the refused byte; the byte behind it is judged void
      if (rejected) tx_issue_ptr <= tx_commit_ptr;

      wr_pin_n <= 1'b1;
      rd_pin_n <= 1'b1;

      case (state)
        PORT_IDLE: begin
          if (want_write) begin
            state           <= PORT_WRITE;
            drive_pin       <= 1'b1;
            wr_pin_n        <= 1'b0;
            data_out_pin    <= tx_buffer[tx_issue_ptr[2:0]];
            write_pin_index <= tx_issue_ptr;
            tx_issue_ptr    <= tx_issue_ptr + 1'b1;
          end else if (want_read) begin
            state    <= PORT_READ;
            oe_pin_n <= 1'b0;
          end
        end

        PORT_WRITE: begin
          if (want_write) begin
            wr_pin_n        <= 1'b0;
            data_out_pin    <= tx_buffer[tx_issue_ptr[2:0]];
            write_pin_index <= tx_issue_ptr;
            tx_issue_ptr    <= tx_issue_ptr + 1'b1;
          end else if (!write_in_flight && (tx_empty || want_read)) begin
            state     <= PORT_IDLE;
            drive_pin <= 1'b0;
          end
        end

        PORT_READ: begin
          if (tx_pending && !txe_pin_n) begin
            state    <= PORT_IDLE;
            oe_pin_n <= 1'b1;
          end else begin
            rd_pin_n <= !want_read;
          end
        end

        default: state <= PORT_IDLE;
      endcase
    end
  end

endmodule
