// ---------------------------------------------------------------------------
// swb_gather_wait.v    Gather answers and hit wait slots
// ---------------------------------------------------------------------------

module swb_gather_wait #(
    parameter ENTRIES = 48
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               search_valid,
    input  wire               miss_valid,
    input  wire [1:0]         miss_id,
    input  wire               hit_valid,
    input  wire [1:0]         hit_id,
    input  wire [ENTRIES-1:0] hit_wait,
    input  wire               release_valid,
    input  wire [ENTRIES-1:0] release_slot,

    output wire [ENTRIES-1:0] named,
    output reg                resp_valid,
    output reg  [1:0]         resp_id,
    output reg                resp_hit,

    output wire               busy
);

// Four slots cover the four gathers that may be outstanding at once
localparam SLOTS = 4;

integer s;

wire [ENTRIES-1:0] release_onehot;

// release_valid carries the channel's ready and is applied last
assign release_onehot = release_valid ? release_slot : {ENTRIES{1'b0}};

// ---------------------------------------------------------------------------
// Wait slots
// ---------------------------------------------------------------------------

reg  [SLOTS-1:0]   slot_busy;
reg  [1:0]         slot_id   [0:SLOTS-1];
reg  [ENTRIES-1:0] slot_wait [0:SLOTS-1];
reg  [SLOTS-1:0]   slot_empty;
reg  [SLOTS-1:0]   slot_last;
reg  [SLOTS-1:0]   slot_done;
reg  [SLOTS-1:0]   slot_fill;
reg  [SLOTS-1:0]   slot_answer;
reg  [ENTRIES-1:0] named_set;
reg                found;

always @(*) begin
    // a slot is done once no entry of its wait set is left after this cycle
    for (s = 0; s < SLOTS; s = s + 1) begin
        slot_empty[s] = ~(|slot_wait[s]);
        slot_last[s]  = ~(|(slot_wait[s] & ~release_slot));
        slot_done[s]  = slot_busy[s] & (slot_empty[s] | (release_valid & slot_last[s]));
    end

    slot_fill = {SLOTS{1'b0}};
    found     = 1'b0;
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (hit_valid && !slot_busy[s] && !found) begin
            slot_fill[s] = 1'b1;
            found        = 1'b1;
        end
    end

    // A gather searched in this cycle holds the answer register, so that
    // its compare reaches only resp_valid. A done slot waits a cycle.
    slot_answer = {SLOTS{1'b0}};
    found       = search_valid;
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (slot_done[s] && !found) begin
            slot_answer[s] = 1'b1;
            found          = 1'b1;
        end
    end

    named_set = {ENTRIES{1'b0}};
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (slot_busy[s]) begin
            named_set = named_set | slot_wait[s];
        end
    end
end

assign named = named_set;

always @(posedge clk) begin
    if (!rst_n) begin
        slot_busy <= {SLOTS{1'b0}};
    end else begin
        slot_busy <= (slot_busy & ~slot_answer) | slot_fill;
    end
end

genvar slot;
generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : wait_slot
        always @(posedge clk) begin
            if (slot_fill[slot]) begin
                slot_id[slot]   <= hit_id;
                slot_wait[slot] <= hit_wait & ~release_onehot;
            end else if (slot_busy[slot]) begin
                slot_wait[slot] <= slot_wait[slot] & ~release_onehot;
            end
        end
    end
endgenerate

// ---------------------------------------------------------------------------
// Answer register
// ---------------------------------------------------------------------------

reg [1:0] answer_id;

always @(*) begin
    answer_id = 2'd0;
    for (s = 0; s < SLOTS; s = s + 1) begin
        if (slot_answer[s]) begin
            answer_id = answer_id | slot_id[s];
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        resp_valid <= 1'b0;
    end else begin
        resp_valid <= miss_valid | (|slot_answer);
    end
end

always @(posedge clk) begin
    if (search_valid) begin
        resp_id  <= miss_id;
        resp_hit <= 1'b0;
    end else if (|slot_answer) begin
        resp_id  <= answer_id;
        resp_hit <= 1'b1;
    end
end

assign busy = (|slot_busy) | resp_valid;

endmodule
