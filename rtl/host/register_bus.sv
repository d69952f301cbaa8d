// Register bus crossing
module register_bus (
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // USB side
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        request_ready,
  output logic        reply_valid,
  output logic [31:0] reply_data,
  output logic [7:0]  reply_status,
  output logic        core_ready,

  // Core side
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic [7:0]  reg_status
);

  // Each half is cleared by its own domain reset alone, and sees the other half only through
  // synchronizers, so a reset of one domain changes nothing in the other between its clock edges.
  // A request and its reply form one four-phase handshake: the request level stays up until the
  // reply has been taken, and the reply level until the request level has dropped.

  // Keep taken data back for this many cycles more. A reset that clears its source during the take
  // has by then shown as a drop of the level, so data cleared halfway is never passed on.
  localparam int CONFIRM_CYCLES = 3;

  // The held words have no reset. Each is read only while its level is up, and a reset of its
  // own half then drops the level before the other half takes the word.
  logic        request_level;
  logic [40:0] request_held;
  logic        request_seen;
  logic        reply_level;
  logic [39:0] reply_held;
  logic        reply_seen;
  logic        core_side_up;

  // USB side: level views of the core half
  // Reset the reply view to high, so that no request starts before the real level has arrived.
  sync_bits #(.WIDTH(1)) sync_core_up (
    .clk(usb_clk), .rst_n(usb_rst_n), .in(core_side_up), .out(core_ready)
  );
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_reply (
    .clk(usb_clk), .rst_n(usb_rst_n), .in(reply_level), .out(reply_seen)
  );

  // USB side: raise the request, take the reply once it has stayed up
  logic        reply_taken;
  logic [1:0]  reply_age;
  logic [39:0] reply_word;

  assign request_ready = core_ready && !request_level && !reply_seen;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      request_level <= 1'b0;
      reply_taken   <= 1'b0;
      reply_age     <= '0;
      reply_valid   <= 1'b0;
      reply_word    <= '0;
    end else begin
      reply_valid <= 1'b0;

      if (!core_ready) begin
        request_level <= 1'b0;
        reply_taken   <= 1'b0;
      end else if (!request_level) begin
        if (request_valid && request_ready) request_level <= 1'b1;
      end else if (!reply_taken) begin
        if (reply_seen) begin
          reply_word  <= reply_held;
          reply_taken <= 1'b1;
          reply_age   <= '0;
        end
      end else if (!reply_seen) begin
        // Drop a reply whose level fell while it was taken, because the core half was reset
        reply_taken <= 1'b0;
      end else if (reply_age == 2'(CONFIRM_CYCLES)) begin
        reply_valid   <= 1'b1;
        request_level <= 1'b0;
        reply_taken   <= 1'b0;
      end else begin
        reply_age <= reply_age + 1'b1;
      end
    end
  end

  always_ff @(posedge usb_clk) begin
    if (request_valid && request_ready) request_held <= {request_write, request_address, request_data};
  end

  assign reply_status = reply_word[39:32];
  assign reply_data   = reply_word[31:0];

  // Core side: level view of the USB half
  // Reset the request view to high, so that the core half comes up only once a level raised ahead
  // of its reset has been seen to drop.
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_request (
    .clk(core_clk), .rst_n(core_rst_n), .in(request_level), .out(request_seen)
  );

  // Core side: pass on a request that has stayed up, and hold its reply
  logic        request_taken;
  logic        request_active;
  logic [1:0]  request_age;
  logic [40:0] request_word;
  logic        reply_load;

  assign reply_load = core_side_up && !reply_level && request_active && reg_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_side_up   <= 1'b0;
      request_taken  <= 1'b0;
      request_active <= 1'b0;
      request_age    <= '0;
      request_word   <= '0;
      reg_valid      <= 1'b0;
      reply_level    <= 1'b0;
    end else begin
      reg_valid <= 1'b0;

      if (!core_side_up) begin
        core_side_up <= !request_seen;
      end else if (reply_level) begin
        if (!request_seen) reply_level <= 1'b0;
      end else if (request_active) begin
        if (reply_load) begin
          reply_level    <= 1'b1;
          request_active <= 1'b0;
        end
      end else if (request_taken) begin
        // Drop a request whose level fell while it was taken, because the USB half was reset
        if (!request_seen) begin
          request_taken <= 1'b0;
        end else if (request_age == 2'(CONFIRM_CYCLES)) begin
          reg_valid      <= 1'b1;
          request_active <= 1'b1;
          request_taken  <= 1'b0;
        end else begin
          request_age <= request_age + 1'b1;
        end
      end else if (request_seen) begin
        request_word  <= request_held;
        request_taken <= 1'b1;
        request_age   <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reply_load) reply_held <= {reg_status, reg_read_data};
  end

  assign reg_write      = request_word[40];
  assign reg_address    = request_word[39:32];
  assign reg_write_data = request_word[31:0];

endmodule
