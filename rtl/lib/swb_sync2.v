// ---------------------------------------------------------------------------
// swb_sync2.v    Two-flop synchronizer
// ---------------------------------------------------------------------------

module swb_sync2 (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

reg first_q;
reg second_q;

always @(posedge clk) begin
    first_q  <= data_in;
    second_q <= first_q;
end

assign data_out = second_q;

endmodule
