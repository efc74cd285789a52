// Stand-in protected counter: one copy of a triplicated turn counter
module stub_copy (
    input  logic       clk,
    input  logic       reset,
    input  logic [9:0] other_one,
    input  logic [9:0] other_two,
    output logic [9:0] bucket
);

    logic [9:0] own_registered, one_registered, two_registered;
    logic [9:0] voted;

    assign voted = (own_registered & one_registered) | (own_registered & two_registered)
                 | (one_registered & two_registered);

    always_ff @(posedge clk) begin
        own_registered <= bucket;
        one_registered <= other_one;
        two_registered <= other_two;
        if (reset)
            bucket <= 10'd0;
        else if (voted != own_registered)
            bucket <= (voted >= 10'd998) ? voted - 10'd998 : voted + 10'd2;
        else
            bucket <= (bucket == 10'd999) ? 10'd0 : bucket + 10'd1;
    end

endmodule
