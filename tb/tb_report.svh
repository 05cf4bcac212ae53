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
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d check(s) failed in %s", failures, test_name);
    $finish;
  end
  wait (1'b0);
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
