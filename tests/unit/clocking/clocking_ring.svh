// Ring packet driver and monitor

  localparam int MAX_RING_EDGES = 1 << 18;

  logic [8:0] ring_history [MAX_RING_EDGES];
  int         ring_edge = 0;
  logic [7:0] packet [32];
  logic [7:0] reply [32];
  int         accepted_writes = 0;
  logic [63:0] accepted_data [$];
  int         sent_errors = 0;

  // Record what each ring_clk edge put on ring_out
  always @(posedge ring_clk) begin
    if (ring_edge > 0) begin
      ring_history[(ring_edge - 1) % MAX_RING_EDGES] = {ring_out_frame, ring_out_data};
    end
    ring_edge++;
  end

  // Drive a packet byte by byte and collect what the slice forwards
  task automatic send_raw(input int length);
    int first;
    @(negedge ring_clk);
    first = ring_edge;
    for (int i = 0; i < length; i++) begin
      ring_in_data  <= packet[i];
      ring_in_frame <= 1'b1;
      @(negedge ring_clk);
    end
    ring_in_data  <= '0;
    ring_in_frame <= 1'b0;
    repeat (3) @(negedge ring_clk);
    for (int i = 0; i < length; i++) begin
      logic [8:0] seen;
      seen = ring_history[(first + i + 1) % MAX_RING_EDGES];
      reply[i] = seen[7:0];
      if (!seen[8]) begin
        $display("FAIL byte %0d of a packet not forwarded with latency 2", i);
        errors++;
      end
    end
  endtask

  task automatic send_request(input logic [7:0] id, input logic [7:0] command, input logic [23:0] address,
                              input logic [63:0] data, output logic [7:0] status, output logic [63:0] result);
    packet[0] = id;
    packet[1] = command;
    packet[2] = address[23:16];
    packet[3] = address[15:8];
    packet[4] = address[7:0];
    for (int i = 0; i < 8; i++) begin
      packet[5 + i] = data[63 - 8 * i -: 8];
    end
    packet[13] = 8'h00;
    send_raw(14);
    status = reply[13];
    for (int i = 0; i < 8; i++) begin
      result[63 - 8 * i -: 8] = reply[5 + i];
    end
    if (id == RING_ID && command == 8'h01 && status == 8'h01) begin
      accepted_writes++;
      accepted_data.push_back(data);
    end
  endtask

  task automatic expect_status(input string what, input logic [7:0] got, input logic [7:0] want);
    if (got != want) begin
      $display("FAIL %s: status %02h, expected %02h", what, got, want);
      errors++;
    end
  endtask
