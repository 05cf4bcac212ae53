// Register ring driver and monitor

// Packet bytes, byte i in bits 8i + 7 to 8i
// A packed vector is used because Icarus cannot pass a queue or an unpacked array to a task.
localparam int PACKET_BYTES = 32;
typedef logic [8*PACKET_BYTES-1:0] packet_t;

localparam int RING_LATENCY = 2;
localparam int RING_GAP = 2;
localparam int RING_REPLY_TIMEOUT = 400;
localparam int RX_SLOTS = 64;

// Transmit side
logic [8:0] tx_queue[$];
logic [8:0] in_present [0:15];
int tx_packets = 0;

// Receive side
logic [7:0] rx_bytes [0:RX_SLOTS-1][0:31];
int rx_length [0:RX_SLOTS-1];
int rx_packets = 0;
bit ring_check_on = 1'b0;
int forwarded_bytes = 0;

// Ring ownership, served in order of request
// A plain semaphore lets a looping process take the ring back before a waiting one wakes.
int ticket_next = 0;
int ticket_serving = 0;

// Request accounting
int requests_taken = 0;
int refused_seen = 0;
int error_packets_sent = 0;
int busy_seen = 0;
int pending_seen = 0;

// Drive one byte per ring cycle
// The byte is driven a quarter period after the edge, inside the 18 ns input budget.
initial begin
  for (int i = 0; i < 16; i++)
    in_present[i] = '0;
  forever begin
    logic [8:0] next;

    @(posedge ring_clk);
    ring_cycle++;
    #(RING_PERIOD / 4.0);
    if (tx_queue.size() > 0)
      next = tx_queue.pop_front();
    else
      next = '0;
    {ring_in_frame, ring_in_data} = next;
    in_present[ring_cycle % 16] = next;
  end
end

// Check forwarding and collect returned packets
// A byte present at the input in ring cycle c must be at the output in cycle c + RING_LATENCY.
initial begin
  int position;
  bit own;
  logic [7:0] destination;
  logic [3:0] op;
  bit was_frame;

  position = 0;
  own = 1'b0;
  destination = '0;
  op = '0;
  was_frame = 1'b0;
  forever begin
    logic [8:0] source;
    logic [8:0] seen;
    bit may_differ;

    @(negedge ring_clk);
    if (!ring_check_on) begin
      was_frame = 1'b0;
      continue;
    end
    source = in_present[(ring_cycle - RING_LATENCY) % 16];
    seen = {ring_out_frame, ring_out_data};

    // Track the source packet
    if (source[8]) begin
      position = was_frame ? position + 1 : 0;
      if (position == 0) begin
        destination = source[7:0];
        own = (destination == RING_ID);
      end
      if (position == 1)
        op = source[3:0];
    end

    // Compare with the source byte
    may_differ = own && source[8] && (position == 13 || (op == 4'd3 && position >= 5 && position <= 12));
    if (seen[8] !== source[8])
      fail($sformatf("ring frame at cycle %0d is %b, forwarded input was %b", ring_cycle, seen[8], source[8]));
    else if (!may_differ && seen[7:0] !== source[7:0])
      fail($sformatf("ring byte %0d of a packet for id %02h changed from %02h to %02h",
                     position, destination, source[7:0], seen[7:0]));
    forwarded_bytes++;

    // Assemble the returned packet
    if (seen[8]) begin
      if (!was_frame)
        rx_length[rx_packets % RX_SLOTS] = 0;
      if (rx_length[rx_packets % RX_SLOTS] < 32)
        rx_bytes[rx_packets % RX_SLOTS][rx_length[rx_packets % RX_SLOTS]] = seen[7:0];
      rx_length[rx_packets % RX_SLOTS]++;
    end else if (was_frame) begin
      rx_packets++;
    end
    was_frame = seen[8];
  end
end

task automatic ring_acquire();
  int ticket;

  ticket = ticket_next;
  ticket_next++;
  while (ticket_serving != ticket)
    @(negedge ring_clk);
endtask

task automatic ring_release();
  ticket_serving++;
endtask

// Send raw bytes and return what came back
task automatic ring_packet(input packet_t bytes, input int length, output packet_t reply, output int reply_length);
  int index;
  int waited;

  index = tx_packets;
  tx_packets++;
  for (int i = 0; i < length; i++)
    tx_queue.push_back({1'b1, bytes[i*8 +: 8]});
  repeat (RING_GAP)
    tx_queue.push_back(9'h000);

  waited = 0;
  while (rx_packets <= index && waited < RING_REPLY_TIMEOUT + length) begin
    @(negedge ring_clk);
    waited++;
  end
  reply = '0;
  reply_length = 0;
  if (rx_packets <= index) begin
    fail($sformatf("ring packet %0d never came back", index));
    return;
  end
  for (int i = 0; i < rx_length[index % RX_SLOTS] && i < PACKET_BYTES; i++)
    reply[i*8 +: 8] = rx_bytes[index % RX_SLOTS][i];
  reply_length = rx_length[index % RX_SLOTS];
  if (reply_length != length)
    fail($sformatf("ring packet %0d came back with %0d bytes, sent %0d", index, reply_length, length));
endtask

// Build a 14-byte request
function automatic packet_t request_bytes(input logic [7:0] destination, input logic [3:0] op,
                                          input logic [23:0] address, input logic [63:0] data);
  packet_t bytes;

  bytes = '0;
  bytes[0 +: 8] = destination;
  bytes[8 +: 8] = {4'h0, op};
  bytes[16 +: 24] = {address[7:0], address[15:8], address[23:16]};
  for (int i = 0; i < 8; i++)
    bytes[(5 + i)*8 +: 8] = data[(7 - i)*8 +: 8];
  return bytes;
endfunction

// One request packet, no retry
task automatic ring_request(input logic [3:0] op, input logic [23:0] address, input logic [63:0] data,
                            output logic [7:0] status, output logic [63:0] read_data);
  packet_t reply;
  int reply_length;

  ring_packet(request_bytes(RING_ID, op, address, data), 14, reply, reply_length);
  status = ST_LOST;
  read_data = '0;
  if (reply_length == 14) begin
    status = reply[13*8 +: 8];
    for (int i = 0; i < 8; i++)
      read_data[(7 - i)*8 +: 8] = reply[(5 + i)*8 +: 8];
  end
  if (status == ST_ACCEPTED)
    requests_taken++;
  if (status == ST_STOPPED || status == ST_RESET)
    refused_seen++;
  if (status == ST_BUSY)
    busy_seen++;
  if (status == ST_PENDING)
    pending_seen++;
endtask

// Write with retry on BUSY, and on STOPPED or RESET when allowed
task automatic ring_write_status(input logic [23:0] address, input logic [63:0] data,
                                 input bit retry_refused, output logic [7:0] status);
  logic [63:0] unused;

  for (int attempt = 0; attempt < 200; attempt++) begin
    ring_request(4'd1, address, data, status, unused);
    if (status == ST_BUSY || (retry_refused && (status == ST_STOPPED || status == ST_RESET)))
      repeat (4) @(posedge ring_clk);
    else
      return;
  end
endtask

// Read request and fetch, with retry on BUSY and PENDING
task automatic ring_read_status(input logic [23:0] address, input bit retry_refused,
                                output logic [63:0] data, output logic [7:0] status);
  data = '0;
  for (int attempt = 0; attempt < 200; attempt++) begin
    ring_request(4'd2, address, 64'h0, status, data);
    if (status == ST_BUSY || (retry_refused && (status == ST_STOPPED || status == ST_RESET)))
      repeat (4) @(posedge ring_clk);
    else
      break;
  end
  if (status != ST_ACCEPTED)
    return;
  for (int attempt = 0; attempt < 200; attempt++) begin
    ring_request(4'd3, address, 64'h0, status, data);
    if (status == ST_PENDING || status == ST_BUSY || (retry_refused && (status == ST_STOPPED || status == ST_RESET)))
      repeat (2) @(posedge ring_clk);
    else
      return;
  end
endtask

// CPU accesses that must succeed
task automatic cpu_write(input logic [23:0] address, input logic [63:0] data);
  logic [7:0] status;

  ring_acquire();
  ring_write_status(address, data, 1'b1, status);
  ring_release();
  if (status != ST_ACCEPTED)
    fail($sformatf("write to %06h returned status %02h", address, status));
endtask

task automatic cpu_read(input logic [23:0] address, output logic [63:0] data);
  logic [7:0] status;

  ring_acquire();
  ring_read_status(address, 1'b1, data, status);
  ring_release();
  if (status != ST_DONE)
    fail($sformatf("read of %06h returned status %02h", address, status));
endtask

task automatic cpu_check(input logic [23:0] address, input logic [63:0] expected, input string what);
  logic [63:0] data;

  cpu_read(address, data);
  check_equal(what, data, expected);
endtask

function automatic logic [23:0] ctx_address(input int channel, input int word);
  return REG_CTX + 24'(channel * 16 + word);
endfunction

// Packet for another slice, which must come back unchanged
task automatic send_foreign(input logic [7:0] destination, input int length);
  packet_t bytes;
  packet_t reply;
  int reply_length;

  bytes = '0;
  bytes[7:0] = destination;
  for (int i = 1; i < length; i++)
    bytes[i*8 +: 8] = 8'($urandom);
  ring_packet(bytes, length, reply, reply_length);
endtask
