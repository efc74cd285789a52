// Smoke run of the model through its DPI-C imports
module lfb_model_dpi_smoke;
  import lfb_model_dpi::*;

  chandle model;
  string  coefficients;
  int     passed = 0;
  int     failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  initial begin
    int status;
    int value;
    int word;
    int centre;
    int nonzero;
    bit carrier_ok;
    longint codeword;
    longint data;

    if (!$value$plusargs("coefficients=%s", coefficients)) begin
      $display("FAIL  no +coefficients= file given");
      $display("0 passed, 1 failed");
      $fatal(1, "no coefficient file");
    end
    model = lfb_model_new(0);
    check(model != null, "model created");

    // configuration through the inactive bank
    status = lfb_model_load_coefficients(model, 1, coefficients);
    check(status == 59, "59 coefficient words written to bank 1");
    check(lfb_model_load_coefficients(model, 0, coefficients) == -2, "write to active bank 0 refused");
    void'(lfb_coefficient_file_word(coefficients, 32'h2b, word));
    status = lfb_model_read(model, 32'h100 + 32'h100 + 32'h2b, value);
    check(status == 0 && value == word && word == 65536, "prototype centre p[11] read back");
    for (int bucket = 0; bucket < 1000; bucket++) begin
      void'(lfb_model_write(model, 32'h021000 + bucket, 4096));
      void'(lfb_model_write(model, 32'h031000 + bucket, 32767));
    end
    check(lfb_model_write(model, 32'h000006, 0) == 0, "swap requested");
    check(lfb_model_write(model, 32'h000006, 0) == 1, "second swap refused while pending");

    // one quiet turn, then an impulse on bucket 200
    lfb_model_set_mute(model, 0);
    for (int bucket = 0; bucket < 1000; bucket++)
      lfb_model_set_adc(model, bucket, 32'h800);
    check(lfb_model_run_turn(model) == 0 && lfb_model_active_bank(model) == 1,
          "turn 0 runs on bank 1");
    lfb_model_set_adc(model, 200, 32'h800 + 500);
    lfb_model_set_adc(model, 997, 32'h800 - 700);
    void'(lfb_model_run_turn(model));
    centre = 4 * 200 + 19;
    nonzero = 0;
    for (int n = 0; n < 4000; n++)
      if (lfb_model_dac(model, n) != 0) nonzero++;
    check(lfb_model_turn(model) == 1 && lfb_model_dac(model, centre) != 0 && nonzero > 1,
          "impulse reaches the DAC samples around 4b + 19");
    carrier_ok = 1;
    for (int bucket = 0; bucket < 1000; bucket++)
      if (lfb_model_carrier(model, bucket) != (4 * bucket + 15) % 16) carrier_ok = 0;
    check(carrier_ok, "carrier index at every bucket centre");

    // stream view at the smallest trim and zero latency, first cycle of turn 2
    lfb_model_step(model, 32'h800);
    check(lfb_model_step_sample(model, 0) == lfb_model_synth(model, 3992) &&
          lfb_model_synth(model, 3992) != 0, "stream view at trim 2 gives label sample 4 (c - 2)");

    // SECDED word
    codeword = lfb_secded_encode(64'h1234, 16);
    check(lfb_secded_decode(codeword ^ 64'h100, 16, data) == 1 && data == 64'h1234,
          "SECDED corrects a flipped bit");

    lfb_model_delete(model);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "DPI smoke failed");
    $finish;
  end

endmodule
