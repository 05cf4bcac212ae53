// Register ring slice

module ring_slice
  import l2corr_pkg::*;
(
  input  logic        clk_free,
  input  logic        clk_gated,
  input  logic        por_rst_n,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        req_toggle,
  output logic        req_write,
  output logic [23:0] req_addr,
  output logic [63:0] req_wdata,
  input  logic        served_toggle_sync,
  input  logic [63:0] rsp_rdata,
  input  logic [2:0]  rsp_status,
  input  logic        core_ready_sync,
  input  logic        core_in_reset_sync,

  input  logic        drain_req,
  output logic        drain_done,
  input  logic        drain_toggle_sync,
  output logic        ring_idle_ack,
  output logic        ring_error_toggle,
  output logic [15:0] ring_error_count,
  input  logic        ring_error_ack
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_FETCH = 4'd3;

  localparam logic [7:0] ST_ACCEPTED = 8'h01;
  localparam logic [7:0] ST_DONE     = 8'h02;
  localparam logic [7:0] ST_BUSY     = 8'h03;
  localparam logic [7:0] ST_PENDING  = 8'h04;
  localparam logic [7:0] ST_STOPPED  = 8'h05;
  localparam logic [7:0] ST_RESET    = 8'h06;
  localparam logic [7:0] ST_ERROR    = 8'h07;

  typedef enum logic [1:0] {
    FETCH_NONE,
    FETCH_PENDING,
    FETCH_DONE,
    FETCH_ERROR
  } fetch_t;

  logic [7:0]  in_data;
  logic        in_frame;
  logic [3:0]  position;
  logic        outstanding;

  logic        mine;
  logic [7:0]  command;
  logic [23:0] address;
  logic [63:0] wdata;
  logic        address_ok;
  logic        read_only;
  logic        have_read;
  logic        live;
  fetch_t      fetch;

  logic        status_slot;
  logic        frame_ends;
  logic        op_valid;
  logic        is_fetch;
  logic        issue;
  logic        malformed;
  logic        short_first;
  logic        ring_error;
  logic        error_load;
  logic [15:0] errors_waiting;
  logic [7:0]  status;
  logic        replace;
  logic [7:0]  replace_byte;
  logic [2:0]  data_byte;

  // Forward every byte with two cycles of latency on the free clock
  always_ff @(posedge clk_free or negedge por_rst_n) begin
    if (!por_rst_n) begin
      in_data        <= '0;
      in_frame       <= 1'b0;
      position       <= '0;
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      in_data        <= ring_in_data;
      in_frame       <= ring_in_frame;
      ring_out_data  <= replace ? replace_byte : in_data;
      ring_out_frame <= in_frame;
      if (!ring_in_frame || !in_frame) begin
        position <= '0;
      end else if (position != 4'd15) begin
        position <= position + 4'd1;
      end
    end
  end

  assign outstanding = (req_toggle != served_toggle_sync);
  assign frame_ends  = !ring_in_frame;
  assign status_slot = mine && (position == 4'd13);

  // Decode the request
  assign op_valid = (command[7:4] == 4'd0) && (command[3:0] == OP_WRITE || command[3:0] == OP_READ || command[3:0] == OP_FETCH);
  assign is_fetch = (command == {4'd0, OP_FETCH});

  always_comb begin
    if (!op_valid) begin
      status = ST_ERROR;
    end else if (is_fetch) begin
      case (fetch)
        FETCH_PENDING: status = ST_PENDING;
        FETCH_DONE:    status = ST_DONE;
        default:       status = ST_ERROR;
      endcase
    end else if (!address_ok || (command[3:0] == OP_WRITE && read_only)) begin
      status = ST_ERROR;
    end else if (core_in_reset_sync) begin
      status = ST_RESET;
    end else if (!core_ready_sync) begin
      status = ST_STOPPED;
    end else if (outstanding) begin
      status = ST_BUSY;
    end else begin
      status = ST_ACCEPTED;
    end
  end

  // Act only on a packet of exactly 14 bytes
  assign issue     = status_slot && frame_ends && (status == ST_ACCEPTED);
  assign malformed = mine && frame_ends && (position != 4'd13);

  // Fill the status byte and, for a fetch, the read data
  assign data_byte = 3'(position - 4'd5);

  always_comb begin
    replace      = 1'b0;
    replace_byte = status;
    if (status_slot && frame_ends) begin
      replace = 1'b1;
    end else if (mine && is_fetch && fetch == FETCH_DONE && position >= 4'd5 && position <= 4'd12) begin
      replace      = 1'b1;
      replace_byte = rsp_rdata[8*(7-data_byte) +: 8];
    end
  end

  // Check the address against the register map
  always_comb begin
    address_ok = 1'b0;
    read_only  = 1'b0;
    if (address[23:4] == 20'h0) begin
      address_ok = (address[3:0] <= 4'hD);
      read_only  = (address[3:0] == 4'h0) || (address[3:0] >= 4'h7 && address[3:0] != 4'hA);
    end else if (address[23:6] == 18'h0 && address[5:4] != 2'b11) begin
      address_ok = (32'(address[3:0]) < CHANNELS);
      read_only  = address[5];
    end else if (address[23:12] == 12'h001) begin
      address_ok = (address[11:8] == 4'h0) && (32'(address[7:4]) < CHANNELS);
    end else if (address[23:11] == 13'h0004) begin
      address_ok = 1'b1;
      read_only  = 1'b1;
    end
  end

  // Match and collect the packet
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      mine      <= 1'b0;
      command   <= '0;
      address   <= '0;
      wdata     <= '0;
      have_read <= 1'b0;
      live      <= 1'b0;
      fetch     <= FETCH_NONE;
    end else begin
      live <= 1'b1;

      if (in_frame && position == 4'd0) begin
        mine <= (in_data == RING_ID) && !drain_req && ring_in_frame;
      end else if (frame_ends) begin
        mine <= 1'b0;
      end

      if (mine && position == 4'd1) begin
        command <= in_data;
        if (!have_read) begin
          fetch <= FETCH_NONE;
        end else if (outstanding) begin
          fetch <= FETCH_PENDING;
        end else if (rsp_status == 3'd7) begin
          fetch <= FETCH_ERROR;
        end else begin
          fetch <= FETCH_DONE;
        end
      end

      if (mine && position >= 4'd2 && position <= 4'd4) begin
        address <= {address[15:0], in_data};
      end

      if (mine && position >= 4'd5 && position <= 4'd12) begin
        wdata <= {wdata[55:0], in_data};
      end

      if (issue) begin
        have_read <= (command[3:0] == OP_READ);
      end
    end
  end

  // Count a single-byte packet, which ends before it is matched
  assign short_first = live && in_frame && position == 4'd0 && in_data == RING_ID && !drain_req && frame_ends;

  // Hold the request on the free clock so that a ring reset cannot touch it
  always_ff @(posedge clk_free or negedge por_rst_n) begin
    if (!por_rst_n) begin
      req_toggle        <= 1'b0;
      req_write         <= 1'b0;
      req_addr          <= '0;
      req_wdata         <= '0;
      ring_idle_ack     <= 1'b0;
    end else begin
      if (issue) begin
        req_toggle <= !req_toggle;
        req_write  <= (command[3:0] == OP_WRITE);
        req_addr   <= address;
        req_wdata  <= wdata;
      end
      if (!core_ready_sync && !outstanding) begin
        ring_idle_ack <= drain_toggle_sync;
      end
    end
  end

  // Count malformed packets until the core takes them
  assign ring_error = malformed || short_first;

  always_ff @(posedge clk_free or negedge por_rst_n) begin
    if (!por_rst_n) begin
      errors_waiting <= '0;
    end else if (error_load) begin
      errors_waiting <= {15'd0, ring_error};
    end else if (ring_error && errors_waiting != 16'hFFFF) begin
      errors_waiting <= errors_waiting + 16'd1;
    end
  end

  event_source #(
    .WIDTH (16)
  ) u_error_source (
    .clk        (clk_free),
    .rst_n      (por_rst_n),
    .pending    (errors_waiting != 16'd0),
    .next_data  (errors_waiting),
    .ack_toggle (ring_error_ack),
    .load       (error_load),
    .toggle     (ring_error_toggle),
    .data       (ring_error_count)
  );

  // Stop at the end of the current packet
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain_req && !(mine && !frame_ends);
    end
  end

endmodule
