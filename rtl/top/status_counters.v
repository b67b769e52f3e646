// ---------------------------------------------------------------------------
// status_counters.v    Traffic counters of the core domain
// ---------------------------------------------------------------------------

module status_counters (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        line_accepted,
    input  wire        line_outside,
    input  wire        line_invalid,
    input  wire [4:0]  elements,
    input  wire [3:0]  channel_writes,
    input  wire        gather_granted,

    input  wire [6:0]  read_index,
    output reg  [31:0] read_value
);

    // -----------------------------------------------------------------------
    // Increments, registered beside the counters
    // -----------------------------------------------------------------------

    reg        accepted_q;
    reg        outside_q;
    reg        invalid_q;
    reg  [4:0] elements_q;
    reg  [2:0] channel_q;
    reg        granted_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            accepted_q <= 1'b0;
            outside_q  <= 1'b0;
            invalid_q  <= 1'b0;
            elements_q <= 5'd0;
            channel_q  <= 3'd0;
            granted_q  <= 1'b0;
        end else begin
            accepted_q <= line_accepted;
            outside_q  <= line_outside;
            invalid_q  <= line_invalid;
            elements_q <= elements;
            channel_q  <= {2'd0, channel_writes[0]} + {2'd0, channel_writes[1]} +
                          {2'd0, channel_writes[2]} + {2'd0, channel_writes[3]};
            granted_q  <= gather_granted;
        end
    end

    // -----------------------------------------------------------------------
    // Counters, wrapping at 2^32
    // -----------------------------------------------------------------------

    reg [31:0] lines_accepted;
    reg [31:0] lines_outside;
    reg [31:0] lines_invalid;
    reg [31:0] element_count;
    reg [31:0] channel_count;
    reg [31:0] gather_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            lines_accepted <= 32'd0;
            lines_outside  <= 32'd0;
            lines_invalid  <= 32'd0;
            element_count  <= 32'd0;
            channel_count  <= 32'd0;
            gather_count   <= 32'd0;
        end else begin
            if (accepted_q) begin
                lines_accepted <= lines_accepted + 32'd1;
            end
            if (outside_q) begin
                lines_outside <= lines_outside + 32'd1;
            end
            if (invalid_q) begin
                lines_invalid <= lines_invalid + 32'd1;
            end
            if (elements_q != 5'd0) begin
                element_count <= element_count + {27'd0, elements_q};
            end
            if (channel_q != 3'd0) begin
                channel_count <= channel_count + {29'd0, channel_q};
            end
            if (granted_q) begin
                gather_count <= gather_count + 32'd1;
            end
        end
    end

    always @(*) begin
        case (read_index)
            7'd0:    read_value = lines_accepted;
            7'd1:    read_value = lines_outside;
            7'd2:    read_value = lines_invalid;
            7'd3:    read_value = element_count;
            7'd4:    read_value = channel_count;
            7'd5:    read_value = gather_count;
            default: read_value = 32'd0;
        endcase
    end

endmodule
