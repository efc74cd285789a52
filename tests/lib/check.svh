// Shared result counting for the library testbenches
int checks = 0;
int errors = 0;

`define CHECK(condition, message) \
    begin \
        checks++; \
        if (!(condition)) begin \
            errors++; \
            if (errors <= 10) $display("error at %0t: %s", $time, message); \
        end \
    end

task automatic report(input string name);
    if (errors == 0 && checks > 0) $display("PASS %s (%0d checks)", name, checks);
    else                           $display("FAIL %s (%0d of %0d checks failed)", name, errors, checks);
    $finish;
endtask
