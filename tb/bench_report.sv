// Testbench error count and verdict

package bench_report;

  int error_count;
  int error_limit;
  bit finished;

  function automatic void start();
    error_count = 0;
    error_limit = 20;
    finished = 0;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %s", message);
    if (error_count >= error_limit && !finished) begin
      $display("stopping after %0d errors", error_count);
      finish();
    end
  endfunction

  // Print the verdict as the last line
  function automatic void finish();
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("bench failed with %0d errors", error_count);
      $finish;
    end
  endfunction

endpackage
