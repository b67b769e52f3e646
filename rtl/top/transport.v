// ---------------------------------------------------------------------------
// transport.v    Transport register and credit sort of one slice
// ---------------------------------------------------------------------------

module transport (
    input  wire          clk,
    input  wire          rst_n,

    // Group in the queue's output register (X1)
    input  wire [3:0]    group_valid,
    input  wire [427:0]  group_lanes,
    input  wire          queue_wake,

    // Search bus from the west edge
    input  wire          search_valid,
    input  wire [1:0]    search_id,
    input  wire [33:0]   search_addr,

    // Lane port of the slice
    output reg  [3:0]    lane_valid,
    output wire [139:0]  lane_addr,
    output wire [255:0]  lane_data,
    output wire [31:0]   lane_mask,
    output reg           lane_gather_valid,
    output reg  [33:0]   lane_gather_addr,
    output reg  [1:0]    lane_gather_id,
    input  wire          lane_credit,
    output wire          wake,

    // Credits sorted by the kind of slot returned
    output reg           lane_return,
    output reg           gather_return
);

    // -----------------------------------------------------------------------
    // X2 register
    // -----------------------------------------------------------------------

    // The search joins the group that X1 holds as its youngest member, or
    // takes a slot alone. The valids load every cycle and the fields only
    // when something arrives, so synthesis gates the fields by that enable.
    reg [427:0] lanes;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_valid        <= 4'd0;
            lane_gather_valid <= 1'b0;
        end else begin
            lane_valid        <= group_valid;
            lane_gather_valid <= search_valid;
        end
    end

    always @(posedge clk) begin
        if (|group_valid) begin
            lanes <= group_lanes;
        end
    end

    always @(posedge clk) begin
        if (search_valid) begin
            lane_gather_id   <= search_id;
            lane_gather_addr <= search_addr;
        end
    end

    genvar port_lane;
    generate
        for (port_lane = 0; port_lane < 4; port_lane = port_lane + 1) begin : port
            wire [106:0] lane = lanes[107*port_lane +: 107];

            assign lane_addr[35*port_lane +: 35] = {lane[31:0], lane[34:32]};
            assign lane_mask[8*port_lane +: 8]   = lane[42:35];
            assign lane_data[64*port_lane +: 64] = lane[106:43];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Slot list
    // -----------------------------------------------------------------------

    // Bit 0 of a slot marks lanes, bit 1 a gather. The list is pushed from
    // the X2 valids a cycle after X2 loads, so the push never reaches back
    // over the wire to the column. The slice frees a slot two cycles after
    // capture at the earliest, which is after the push.
    reg  [1:0] slot_kind [0:7];
    reg  [2:0] push_slot;
    reg  [2:0] pop_slot;
    wire       push = (|lane_valid) | lane_gather_valid;
    wire [1:0] head_kind = slot_kind[pop_slot];

    always @(posedge clk) begin
        if (!rst_n) begin
            push_slot <= 3'd0;
            pop_slot  <= 3'd0;
        end else begin
            if (push) begin
                push_slot <= push_slot + 3'd1;
            end
            if (lane_credit) begin
                pop_slot <= pop_slot + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            slot_kind[push_slot] <= {lane_gather_valid, |lane_valid};
        end
    end

    // Credit registers beside the slice pins
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_return   <= 1'b0;
            gather_return <= 1'b0;
        end else begin
            lane_return   <= lane_credit & head_kind[0];
            gather_return <= lane_credit & head_kind[1];
        end
    end

    // -----------------------------------------------------------------------
    // Slice wake
    // -----------------------------------------------------------------------

    // The queue's wake is one cycle early for X2, so it is registered here.
    // A search reaches X2 straight from the bus and drives the wake itself,
    // and X2 keeps the wake up while it holds a group or a search.
    reg wake_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            wake_q <= 1'b0;
        end else begin
            wake_q <= queue_wake;
        end
    end

    assign wake = wake_q | search_valid | push;

endmodule
