// Pass and fail bookkeeping of the primitive testbenches
integer failures = 0;

task check(input bit condition, input string what);
    if (condition)
        $display("PASS: %s", what);
    else begin
        $display("FAIL: %s", what);
        failures = failures + 1;
    end
endtask

task finish;
    $display("RESULT: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
endtask
