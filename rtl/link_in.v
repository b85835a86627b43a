// Input registers for link requests and host answers, with admission control.
module link_in (
    input          clk,
    input          rst,
    input          lnk_req_valid,
    output         lnk_req_ready,
    input  [127:0] lnk_req_data,
    input          lnk_hrsp_valid,
    output         lnk_hrsp_ready,
    input  [5:0]   lnk_hrsp_tag,
    input          lnk_hrsp_has_data,
    input  [511:0] lnk_hrsp_data,
    input          admit_open,
    input  [3:0]   skid_free,
    input          bubble_req,
    output         req_valid,
    output [15:0]  req_tag,
    output [33:0]  req_line,
    output         ans_valid,
    output [5:0]   ans_tag,
    output         ans_has_data,
    output [511:0] ans_data
);

    // REQUEST INPUT REGISTER

    reg         ready_q;
    reg         req_valid_q;
    reg  [15:0] req_tag_q;
    reg  [33:0] req_line_q;

    wire capture = lnk_req_valid & ready_q;

    always @(posedge clk) begin
        if (rst)
            req_valid_q <= 1'b0;
        else
            req_valid_q <= capture;
    end

    always @(posedge clk) begin
        if (capture) begin
            req_tag_q <= lnk_req_data[15:0];
            req_line_q <= lnk_req_data[49:16];
        end
    end

    // ADMISSION
    // Shadow of the lookup stages L1 and L2. A request in L2 is written into
    // the skid queue at the end of that cycle, and skid_free counts it from
    // the next cycle on, so no later stage is counted.
    reg l1_valid_q;
    reg l2_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            l1_valid_q <= 1'b0;
            l2_valid_q <= 1'b0;
        end else begin
            l1_valid_q <= req_valid_q;
            l2_valid_q <= l1_valid_q;
        end
    end

    // The current ready may still capture a request this cycle, and the new
    // ready admits one more, so both are counted against the free places.
    wire [2:0] in_flight = {2'b00, req_valid_q} + {2'b00, l1_valid_q} + {2'b00, l2_valid_q} + {2'b00, ready_q};
    wire [3:0] needed = {1'b0, in_flight} + 4'd1;
    wire       room = (skid_free >= needed);

    always @(posedge clk) begin
        if (rst)
            ready_q <= 1'b0;
        else
            ready_q <= admit_open & ~bubble_req & room;
    end

    assign lnk_req_ready = ready_q;
    assign req_valid = req_valid_q;
    assign req_tag = req_tag_q;
    assign req_line = req_line_q;

    // HOST ANSWER REGISTER

    reg         hrsp_ready_q;
    reg         ans_valid_q;
    reg  [5:0]  ans_tag_q;
    reg         ans_has_data_q;
    reg  [511:0] ans_data_q;

    always @(posedge clk) begin
        if (rst) begin
            hrsp_ready_q <= 1'b0;
            ans_valid_q <= 1'b0;
        end else begin
            hrsp_ready_q <= 1'b1;
            ans_valid_q <= lnk_hrsp_valid & hrsp_ready_q;
        end
    end

    // The data enable is the port valid alone, so the ready flop does not
    // fan out to 519 enables. A capture while not ready is never marked valid.
    always @(posedge clk) begin
        if (lnk_hrsp_valid) begin
            ans_tag_q <= lnk_hrsp_tag;
            ans_has_data_q <= lnk_hrsp_has_data;
            ans_data_q <= lnk_hrsp_data;
        end
    end

    assign lnk_hrsp_ready = hrsp_ready_q;
    assign ans_valid = ans_valid_q;
    assign ans_tag = ans_tag_q;
    assign ans_has_data = ans_has_data_q;
    assign ans_data = ans_data_q;

endmodule
