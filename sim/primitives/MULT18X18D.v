// ECP5 18x18 multiplier, simulation model
`timescale 1ns / 1ps
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off WIDTHEXPAND
// verilator lint_off PROCASSINIT

module MULT18X18D(A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1,
    A0, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0, C17,
    C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB,
    SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6,
    SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12,
    SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
    SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12,
    SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17,
    ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
    ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7,
    ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11,
    ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0, P35, P34, P33, P32, P31,
    P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13,
    P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0, SIGNEDP);
    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_INPUTC_CE = "CE0";
    parameter REG_INPUTC_RST = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";
    input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0;
    input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0;
    input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0;
    input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB;
    input CLK3, CLK2, CLK1, CLK0;
    input tri1 CE3, CE2, CE1, CE0;
    input tri0 RST3, RST2, RST1, RST0;
    input SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7,
        SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0;
    input SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
        SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0;
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
        SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0;
    output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
        SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0;
    output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5,
        ROA4, ROA3, ROA2, ROA1, ROA0;
    output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5,
        ROB4, ROB3, ROB2, ROB1, ROB0;
    output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5,
        ROC4, ROC3, ROC2, ROC1, ROC0;
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
        P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0;
    output SIGNEDP;

    // Input buses
    wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] c_in = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
    wire [3:0] clk = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] ce = {CE3, CE2, CE1, CE0};
    wire [3:0] rst = {RST3, RST2, RST1, RST0};

    function integer select_index;
        input [8*8-1:0] name;
        input [8*3-1:0] prefix;
        begin
            if (name == "NONE")
                select_index = -1;
            else if (name == {prefix, "0"})
                select_index = 0;
            else if (name == {prefix, "1"})
                select_index = 1;
            else if (name == {prefix, "2"})
                select_index = 2;
            else if (name == {prefix, "3"})
                select_index = 3;
            else
                select_index = -2;
        end
    endfunction

    localparam A_CLK = select_index(REG_INPUTA_CLK, "CLK");
    localparam A_CE = select_index(REG_INPUTA_CE, "CE");
    localparam A_RST = select_index(REG_INPUTA_RST, "RST");
    localparam B_CLK = select_index(REG_INPUTB_CLK, "CLK");
    localparam B_CE = select_index(REG_INPUTB_CE, "CE");
    localparam B_RST = select_index(REG_INPUTB_RST, "RST");
    localparam C_CLK = select_index(REG_INPUTC_CLK, "CLK");
    localparam PIPE_CLK = select_index(REG_PIPELINE_CLK, "CLK");
    localparam PIPE_CE = select_index(REG_PIPELINE_CE, "CE");
    localparam PIPE_RST = select_index(REG_PIPELINE_RST, "RST");
    localparam OUT_CLK = select_index(REG_OUTPUT_CLK, "CLK");
    localparam OUT_CE = select_index(REG_OUTPUT_CE, "CE");
    localparam OUT_RST = select_index(REG_OUTPUT_RST, "RST");
    localparam ASYNC = (RESETMODE == "ASYNC");

    // Supported subset
    initial begin
        if (A_CLK < -1 || B_CLK < -1 || PIPE_CLK < -1 || OUT_CLK < -1
            || A_CE < 0 || B_CE < 0 || PIPE_CE < 0 || OUT_CE < 0
            || A_RST < 0 || B_RST < 0 || PIPE_RST < 0 || OUT_RST < 0)
            $fatal(1, "MULT18X18D %m: unknown clock, enable or reset selection");
        if (C_CLK != -1)
            $fatal(1, "MULT18X18D %m: REG_INPUTC_CLK %s is not modelled", REG_INPUTC_CLK);
        if (MULT_BYPASS != "DISABLED")
            $fatal(1, "MULT18X18D %m: MULT_BYPASS %s is not modelled", MULT_BYPASS);
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "MULT18X18D %m: unknown RESETMODE %s", RESETMODE);
    end

    // Pin checks run once after time zero as well, because a pin tied to a
    // constant never produces a change event.
    reg settled = 1'b0;
    initial #0.001 settled = 1'b1;

    always @(SOURCEA or SOURCEB or settled)
        if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
            $fatal(1, "MULT18X18D %m: shift-chain inputs (SOURCEA, SOURCEB) are not modelled");

    // Register stages
    // Every stage is a plain register on its selected clock, enable and reset.
    // Reset acts regardless of the enable. The sign controls travel with their
    // operand through the input register.
    reg [18:0] a_reg = 19'd0;
    reg [18:0] b_reg = 19'd0;
    reg [36:0] pipe_reg = 37'd0;
    reg [36:0] out_reg = 37'd0;

    wire [18:0] a_stage = (A_CLK < 0) ? {SIGNEDA, a_in} : a_reg;
    wire [18:0] b_stage = (B_CLK < 0) ? {SIGNEDB, b_in} : b_reg;

    wire signed [36:0] a_value = {{19{a_stage[18] & a_stage[17]}}, a_stage[17:0]};
    wire signed [36:0] b_value = {{19{b_stage[18] & b_stage[17]}}, b_stage[17:0]};
    wire signed [36:0] product_full = a_value * b_value;
    wire [36:0] product = {a_stage[18] | b_stage[18], product_full[35:0]};

    wire [36:0] pipe_stage = (PIPE_CLK < 0) ? product : pipe_reg;
    wire [36:0] out_stage = (OUT_CLK < 0) ? pipe_stage : out_reg;

    generate
        if (A_CLK >= 0) begin : input_a
            always @(posedge clk[A_CLK] or posedge (ASYNC & rst[A_RST]))
                if (rst[A_RST] === 1'b1)
                    a_reg <= 19'd0;
                else if (ce[A_CE] !== 1'b0)
                    a_reg <= {SIGNEDA, a_in};
        end
        if (B_CLK >= 0) begin : input_b
            always @(posedge clk[B_CLK] or posedge (ASYNC & rst[B_RST]))
                if (rst[B_RST] === 1'b1)
                    b_reg <= 19'd0;
                else if (ce[B_CE] !== 1'b0)
                    b_reg <= {SIGNEDB, b_in};
        end
        if (PIPE_CLK >= 0) begin : pipeline
            always @(posedge clk[PIPE_CLK] or posedge (ASYNC & rst[PIPE_RST]))
                if (rst[PIPE_RST] === 1'b1)
                    pipe_reg <= 37'd0;
                else if (ce[PIPE_CE] !== 1'b0)
                    pipe_reg <= product;
        end
        if (OUT_CLK >= 0) begin : output_stage
            always @(posedge clk[OUT_CLK] or posedge (ASYNC & rst[OUT_RST]))
                if (rst[OUT_RST] === 1'b1)
                    out_reg <= 37'd0;
                else if (ce[OUT_CE] !== 1'b0)
                    out_reg <= pipe_stage;
        end
    endgenerate

    // Outputs
    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = out_stage[35:0];
    assign SIGNEDP = out_stage[36];
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_in;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];
endmodule
// verilator lint_on UNUSEDPARAM
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on WIDTHEXPAND
// verilator lint_on PROCASSINIT
