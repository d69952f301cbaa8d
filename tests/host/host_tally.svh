  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed = passed + 1;
      $display("  pass  %s", name);
    end else begin
      failed = failed + 1;
      $display("  FAIL  %s", name);
    end
  endtask
