// Model functions that the top-level testbench calls beside the model's DPI entry
#include "lfb_model.h"

#include <cstdint>

extern "C" {

// front-end result e of one bunch, the value that the history, the
// post-mortem buffer and the recorder keep
int lfb_tb_front_end(int code, int pedestal, int setpoint, int fe_gain)
{
    return lfb::front_end(uint16_t(code & 0xfff), int16_t(pedestal), int16_t(setpoint),
                          int16_t(fe_gain));
}

}  // extern "C"
