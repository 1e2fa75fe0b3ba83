module bf_ctrl_regs #(
    parameter LINES    = 8,
    parameter REVISION = 0,
    parameter LANES    = LINES / 2
) (
    // control clock domain
    input         clk,
    input         rst,

    // register port
    input         ctrl_req,
    input         ctrl_we,
    input  [11:0] ctrl_addr,
    input  [31:0] ctrl_wdata,
    output        ctrl_ack,
    output        ctrl_err,
    output [31:0] ctrl_rdata,

    // crossing to bf_ctrl_core, request side
    output        cross_req,
    output        cross_we,
    output [11:0] cross_addr,
    output [31:0] cross_wdata,
    input         cross_ack,
    input         cross_err,
    input  [31:0] cross_rdata,

    // core status, core clock domain flops
    input         core_rst,
    input         core_busy,
    input         core_run
);

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_CROSS = 2'd1;
    localparam [1:0] STATE_DONE  = 2'd2;

    localparam [31:0] ID_VALUE = 32'h59420000 + 256 * REVISION + LINES;

    // status and acknowledge into the control domain; the acknowledge synchronizer is not
    // reset, so that a crossing still open from before a control reset is seen
    wire [2:0] status_sync;
    wire       ack_sync;

    bf_sync #(.WIDTH(3)) u_status_sync (
        .clk (clk),
        .rst (rst),
        .d   ({core_run, core_busy, core_rst}),
        .q   (status_sync)
    );

    bf_sync #(.WIDTH(1)) u_ack_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (cross_ack),
        .q   (ack_sync)
    );

    // address map
    wire addr_id     = ctrl_addr == 12'h000;
    wire addr_status = ctrl_addr == 12'h001;
    wire addr_local  = addr_id || addr_status;
    wire addr_lane   = ctrl_addr[3:0] < LANES;

    wire addr_core = (ctrl_addr >= 12'h010 && ctrl_addr <= 12'h015)
                     || (ctrl_addr >= 12'h020 && ctrl_addr <= 12'h025)
                     || (ctrl_addr[11:4] == 8'h03 && addr_lane)
                     || (ctrl_addr[11:4] == 8'h04 && addr_lane)
                     || (ctrl_addr[11:6] == 6'b010000)
                     || (ctrl_addr[11] && ctrl_addr[10:9] != 2'b11);

    // revision field of ID from tie cells that a metal change can swap
    wire [7:0] revision_read;

    bf_rev_tie #(
        .VALUE (ID_VALUE[15:8])
    ) u_rev_tie (
        .read      (addr_id),
        .read_data (revision_read)
    );

    wire [31:0] id_fixed    = ID_VALUE & 32'hffff00ff;
    wire [31:0] local_rdata = (addr_id ? id_fixed : {29'd0, status_sync}) | {16'd0, revision_read, 8'd0};
    wire        local_err   = !addr_local || ctrl_we;

    // request handling; a request is armed when ctrl_req was low at the last reset edge or
    // has been seen low since
    reg [1:0]  state;
    reg        armed;
    reg        ack_reg;
    reg        err_reg;
    reg [31:0] rdata_reg;
    reg        cross_req_reg;
    reg        cross_we_reg;
    reg [11:0] cross_addr_reg;
    reg [31:0] cross_wdata_reg;

    always @(posedge clk) begin
        if (rst) begin
            state         <= STATE_IDLE;
            armed         <= !ctrl_req;
            ack_reg       <= 1'b0;
            err_reg       <= 1'b0;
            rdata_reg     <= 32'd0;
            cross_req_reg <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (!ctrl_req) begin
                        armed <= 1'b1;
                    end else if (!armed) begin
                        ack_reg   <= 1'b1;
                        err_reg   <= 1'b1;
                        rdata_reg <= 32'd0;
                        state     <= STATE_DONE;
                    end else if (!addr_core) begin
                        ack_reg   <= 1'b1;
                        err_reg   <= local_err;
                        rdata_reg <= local_err ? 32'd0 : local_rdata;
                        state     <= STATE_DONE;
                    end else if (!ack_sync) begin
                        cross_req_reg <= 1'b1;
                        state         <= STATE_CROSS;
                    end
                end
                STATE_CROSS: begin
                    if (ack_sync) begin
                        cross_req_reg <= 1'b0;
                        ack_reg       <= 1'b1;
                        err_reg       <= cross_err;
                        rdata_reg     <= cross_rdata;
                        state         <= STATE_DONE;
                    end
                end
                default: begin
                    if (!ctrl_req) begin
                        ack_reg   <= 1'b0;
                        err_reg   <= 1'b0;
                        rdata_reg <= 32'd0;
                        state     <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // held request data, stable while cross_req is high
    always @(posedge clk) begin
        if (state == STATE_IDLE && ctrl_req && armed && addr_core && !ack_sync) begin
            cross_we_reg    <= ctrl_we;
            cross_addr_reg  <= ctrl_addr;
            cross_wdata_reg <= ctrl_wdata;
        end
    end

    assign ctrl_ack    = ack_reg;
    assign ctrl_err    = err_reg;
    assign ctrl_rdata  = rdata_reg;
    assign cross_req   = cross_req_reg;
    assign cross_we    = cross_we_reg;
    assign cross_addr  = cross_addr_reg;
    assign cross_wdata = cross_wdata_reg;

endmodule
