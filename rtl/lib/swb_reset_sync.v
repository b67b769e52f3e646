// ---------------------------------------------------------------------------
// swb_reset_sync.v    Reset synchronizer, asynchronous assert
// ---------------------------------------------------------------------------

module swb_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n_out
);

reg first_q;
reg second_q;

// The only flops with an asynchronous reset in the design
always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
        first_q  <= 1'b0;
        second_q <= 1'b0;
    end else begin
        first_q  <= 1'b1;
        second_q <= first_q;
    end
end

assign reset_n_out = second_q;

endmodule
