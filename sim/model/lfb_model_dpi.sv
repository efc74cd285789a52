// Imports of the bit-exact model
package lfb_model_dpi;

  // life cycle
  import "DPI-C" function chandle lfb_model_new(input int pipeline_latency);
  import "DPI-C" function void lfb_model_delete(input chandle handle);
  import "DPI-C" function void lfb_model_restart(input chandle handle);

  // configuration
  import "DPI-C" function int lfb_model_write(input chandle handle, input int address,
                                               input int data);
  import "DPI-C" function int lfb_model_read(input chandle handle, input int address,
                                              output int data);
  import "DPI-C" function int lfb_model_load_coefficients(input chandle handle, input int bank,
                                                           input string path);
  import "DPI-C" function int lfb_coefficient_file_word(input string path, input int index,
                                                         output int value);
  import "DPI-C" function void lfb_model_set_mute(input chandle handle, input int mute);
  import "DPI-C" function int lfb_model_muted(input chandle handle);
  import "DPI-C" function int lfb_model_active_bank(input chandle handle);
  import "DPI-C" function int lfb_model_swap_pending(input chandle handle);

  // label view, one turn
  import "DPI-C" function void lfb_model_set_adc(input chandle handle, input int bucket,
                                                  input int code);
  import "DPI-C" function int lfb_model_run_turn(input chandle handle);
  import "DPI-C" function int lfb_model_turn(input chandle handle);
  import "DPI-C" function int lfb_model_dac(input chandle handle, input int sample);
  import "DPI-C" function int lfb_model_synth(input chandle handle, input int sample);
  import "DPI-C" function int lfb_model_pin(input chandle handle, input int sample);
  import "DPI-C" function int lfb_model_carrier(input chandle handle, input int bucket);

  // stream view, one cycle
  import "DPI-C" function void lfb_model_step(input chandle handle, input int code);
  import "DPI-C" function int lfb_model_step_sample(input chandle handle, input int k);

  // SECDED words
  import "DPI-C" function longint lfb_secded_encode(input longint data, input int data_bits);
  import "DPI-C" function int lfb_secded_decode(input longint codeword, input int data_bits,
                                                 output longint data);

endpackage
