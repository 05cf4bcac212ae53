// Run reporting

function automatic real now_us();
  return $realtime / 1000.0;
endfunction

task automatic note(input string message);
  $display("[%9.2f us] %s: %s", now_us(), test_name, message);
endtask

bit finished = 1'b0;

// Hold the calling process after $finish, which only takes effect at the end of the time step
task automatic finish_run();
  if (!finished) begin
    finished = 1'b1;
    report_unknown_check();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d check(s) failed in %s", failures, test_name);
    $finish;
  end
  wait (1'b0);
endtask

// Report the unknown-value check, which must have sampled every clock
// It counts its own failure, because fail() is closed once the run has finished.
task automatic report_unknown_check();
  note($sformatf("control outputs checked for X and Z on %0d core_clk, %0d smp_clk, %0d ref_clk, %0d ring_clk cycles",
                 x_checked_core, x_checked_smp, x_checked_ref, x_checked_ring));
  if (x_exempt_bytes > 0)
    note($sformatf("%0d unknown fetch data bytes from product slots not yet written", x_exempt_bytes));
  if (x_checked_core == 0 || x_checked_smp == 0 || x_checked_ref == 0 || x_checked_ring == 0) begin
    $display("[%9.2f us] BENCH FAIL the unknown-value check did not sample every clock", now_us());
    failures++;
  end
endtask

// Stop after a burst of failures, because later checks only repeat the first cause
task automatic fail(input string reason);
  if (finished)
    return;
  $display("[%9.2f us] BENCH FAIL %s", now_us(), reason);
  failures++;
  if (failures >= 25)
    finish_run();
endtask

task automatic check_equal(input string what, input logic [63:0] actual, input logic [63:0] expected);
  if (actual !== expected)
    fail($sformatf("%s: read %016h, expected %016h", what, actual, expected));
endtask
