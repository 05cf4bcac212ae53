// Clocks and sample stream

// Stream state
bit smp_clock_on = 1'b0;
bit core_clock_held = 1'b0;
int smp_edge_limit = 32'h7FFF_FFFF;
int smp_edges = 0;
int sample_offset = 0;
bit smp_valid_low = 1'b0;
bit stream_done = 1'b0;
int ring_cycle = 0;

// Edges that release the reset synchronizers before sample 0, none in test mode
int smp_origin = 2;

// Generate the four clocks
// The start offsets are irrational fractions of a period, so no two clocks share an edge for long.
initial begin
  #(1.41421);
  forever begin
    #(core_period / 2.0);
    if (core_clk)
      core_clk = 1'b0;
    else if (!core_clock_held)
      core_clk = 1'b1;
  end
end

initial begin
  #(2.71828);
  forever begin
    #(SMP_PERIOD / 2.0);
    if (smp_clk)
      smp_clk = 1'b0;
    else if (smp_clock_on && smp_edges < smp_edge_limit)
      smp_clk = 1'b1;
  end
end

initial begin
  #(3.14159);
  forever begin
    #(REF_PERIOD / 2.0);
    ref_clk = ~ref_clk;
  end
end

initial begin
  #(5.77216);
  forever begin
    #(RING_PERIOD / 2.0);
    ring_clk = ~ring_clk;
  end
end

// Sample index of the value driven after edge smp_edges - 1, which edge smp_edges + 1 captures
function automatic int driven_index();
  return smp_edges - smp_origin;
endfunction

// Sample index captured at the last edge
function automatic int captured_index();
  return smp_edges - smp_origin - 1;
endfunction
