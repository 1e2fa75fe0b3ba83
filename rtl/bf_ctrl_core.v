module bf_ctrl_core (
    input         clk,
    input         rst,
    input         scan_en,

    // crossing from bf_ctrl_regs, answer side
    input         cross_req,
    input         cross_we,
    input  [11:0] cross_addr,
    input  [31:0] cross_wdata,
    output        cross_ack,
    output        cross_err,
    output [31:0] cross_rdata,

    // status for the control domain
    output        status_busy,

    // configuration
    output        cfg_run,
    output [6:0]  cfg_burst_len,
    output [11:0] cfg_depth,
    output [11:0] cfg_zone_len,

    // datapath status
    input         dp_busy,
    input         flag_early_end,
    input         flag_orphan,
    input         flag_empty,
    input         tx_done,

    // steering and table access to bf_delay_gen
    output        gen_req,
    output        gen_we,
    output [11:0] gen_addr,
    output [31:0] gen_wdata,
    input         gen_ack,
    input  [31:0] gen_rdata,
    output        gen_steer_open
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_DECODE = 3'd1;
    localparam [2:0] STATE_CHECK  = 3'd2;
    localparam [2:0] STATE_GEN    = 3'd3;
    localparam [2:0] STATE_ACK    = 3'd4;

    // the request synchronizer is not reset, so that a request already high when the core
    // leaves reset is seen as high and refused rather than taken for a new rising edge
    wire request_sync;

    bf_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (cross_req),
        .q   (request_sync)
    );

    reg [2:0]  state;
    reg        armed;
    reg        dropped;
    reg        ack_reg;
    reg        err_reg;
    reg [31:0] rdata_reg;
    reg        gen_req_reg;

    // open from a steering write until its crossing closes, so that an in_start beat taken
    // before the write is acknowledged keeps the old steering set. It opens as the request
    // is taken, a cycle before the decode, because in_ready is decided a cycle ahead.
    reg        steer_open;

    wire       cross_steer = cross_we && cross_addr[11:4] != 8'h01 && !cross_addr[11] && !cross_addr[10];

    // request copy, taken when the crossing is seen
    reg        op_we;
    reg [11:0] op_addr;
    reg [31:0] op_wdata;
    wire       op_clk;
    wire       op_take = state == STATE_IDLE && armed && request_sync;

    bf_clock_gate u_cg_op (
        .clk       (clk),
        .enable    (op_take),
        .scan_en   (scan_en),
        .gated_clk (op_clk)
    );

    always @(posedge op_clk) begin
        op_we    <= cross_we;
        op_addr  <= cross_addr;
        op_wdata <= cross_wdata;
    end

    // register file
    reg        run;
    reg [6:0]  burst_len;
    reg [11:0] depth;
    reg [11:0] zone_len;
    reg [2:0]  flags;
    reg        busy;

    wire sel_ctrl      = op_addr == 12'h010;
    wire sel_burst_len = op_addr == 12'h011;
    wire sel_depth     = op_addr == 12'h012;
    wire sel_zone_len  = op_addr == 12'h013;
    wire sel_flags     = op_addr == 12'h014;
    wire sel_tx_count  = op_addr == 12'h015;
    wire sel_config    = sel_burst_len || sel_depth || sel_zone_len;
    wire sel_table     = op_addr[11] || op_addr[10];
    wire blocked       = busy || run;

    reg [31:0] config_rdata;

    always @(*) begin
        if (sel_burst_len) begin
            config_rdata = {25'd0, burst_len};
        end else if (sel_depth) begin
            config_rdata = {20'd0, depth};
        end else begin
            config_rdata = {20'd0, zone_len};
        end
    end

    // multiple-of checks by restoring division, one dividend bit per cycle; a BURST_LEN
    // write checks DEPTH in the first pass and ZONE_LEN in the second
    reg [11:0] dividend;
    reg [5:0]  remainder;
    reg [3:0]  check_count;
    reg        check_second;
    reg        check_ok;

    wire [6:0] divisor       = sel_burst_len ? op_wdata[6:0] : burst_len;
    wire [6:0] shifted       = {remainder, dividend[11]};
    wire [6:0] reduced       = (shifted >= divisor) ? shifted - divisor : shifted;
    wire       check_done    = check_count == 4'd11;
    wire       burst_len_ok  = !op_wdata[0] && op_wdata[6:0] >= 7'd16 && op_wdata[6:0] <= 7'd64;
    wire       length_ok     = op_wdata[11:0] != 12'd0;
    wire       value_ok      = sel_burst_len ? burst_len_ok : length_ok;
    wire       pass_ok       = reduced == 7'd0;
    wire       check_finish  = check_done && (!sel_burst_len || check_second);

    // flags: a new event wins over a clear in the same cycle
    wire [2:0] flag_events = {flag_empty, flag_orphan, flag_early_end};
    wire [2:0] flag_clear  = (state == STATE_DECODE && sel_flags && op_we) ? op_wdata[2:0] : 3'b000;

    always @(posedge clk) begin
        if (rst) begin
            flags <= 3'b000;
            busy  <= 1'b0;
        end else begin
            flags <= (flags & ~flag_clear) | flag_events;
            busy  <= dp_busy;
        end
    end

    // transmits whose last line beat was taken
    reg [15:0] tx_count;

    always @(posedge clk) begin
        if (rst) begin
            tx_count <= 16'd0;
        end else if (tx_done) begin
            tx_count <= tx_count + 16'd1;
        end
    end

    // answer sequencing
    wire refused    = ((sel_config || sel_table) && blocked) || (sel_tx_count && op_we);
    wire go_check   = !refused && sel_config && op_we;
    wire go_gen     = !refused && !sel_ctrl && !sel_flags && !sel_config && !sel_tx_count;
    wire finish     = (state == STATE_DECODE && !go_check && !go_gen)
                      || (state == STATE_CHECK && check_finish)
                      || (state == STATE_GEN && gen_ack);
    wire withdrawn  = dropped || !request_sync;

    // an answer already given is held through a core reset until the request falls, because
    // the control side may be sampling it
    wire answer_held = ack_reg && request_sync;

    always @(posedge clk) begin
        if (rst) begin
            state       <= answer_held ? STATE_ACK : STATE_IDLE;
            armed       <= !request_sync;
            dropped     <= 1'b0;
            ack_reg     <= answer_held;
            if (!answer_held) begin
                err_reg   <= 1'b0;
                rdata_reg <= 32'd0;
            end
            gen_req_reg <= 1'b0;
            steer_open  <= 1'b0;
            run         <= 1'b0;
            burst_len   <= 7'd64;
            depth       <= 12'd1024;
            zone_len    <= 12'd64;
        end else begin
            gen_req_reg <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    dropped    <= 1'b0;
                    steer_open <= 1'b0;
                    if (!request_sync) begin
                        armed <= 1'b1;
                    end else if (!armed) begin
                        ack_reg   <= 1'b1;
                        err_reg   <= 1'b1;
                        rdata_reg <= 32'd0;
                        state     <= STATE_ACK;
                    end else begin
                        steer_open <= cross_steer;
                        state      <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    err_reg   <= refused;
                    rdata_reg <= 32'd0;
                    if (go_check) begin
                        state <= STATE_CHECK;
                    end else if (go_gen) begin
                        gen_req_reg <= 1'b1;
                        state       <= STATE_GEN;
                    end else if (!refused) begin
                        if (sel_ctrl && op_we) begin
                            run <= op_wdata[0];
                        end
                        if (!op_we) begin
                            rdata_reg <= sel_ctrl ? {31'd0, run} : sel_flags ? {29'd0, flags}
                                       : sel_tx_count ? {16'd0, tx_count} : config_rdata;
                        end
                    end
                end
                STATE_CHECK: begin
                    if (check_finish) begin
                        if (check_ok && pass_ok && value_ok) begin
                            if (sel_burst_len) begin
                                burst_len <= op_wdata[6:0];
                            end else if (sel_depth) begin
                                depth <= op_wdata[11:0];
                            end else begin
                                zone_len <= op_wdata[11:0];
                            end
                        end else begin
                            err_reg <= 1'b1;
                        end
                    end
                end
                STATE_GEN: begin
                    if (gen_ack && !op_we) begin
                        rdata_reg <= gen_rdata;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        ack_reg <= 1'b0;
                        state   <= STATE_IDLE;
                    end
                end
            endcase

            if (state == STATE_DECODE || state == STATE_CHECK || state == STATE_GEN) begin
                if (!request_sync) begin
                    dropped <= 1'b1;
                end
            end

            // an access whose request fell before its answer, as after a control reset, ends
            // without an acknowledge, so that the next rising edge is taken as a new request
            if (finish) begin
                if (withdrawn) begin
                    state <= STATE_IDLE;
                end else begin
                    ack_reg <= 1'b1;
                    state   <= STATE_ACK;
                end
            end
        end
    end

    // remainder sequence
    always @(posedge clk) begin
        if (state == STATE_DECODE) begin
            dividend     <= sel_burst_len ? depth : op_wdata[11:0];
            remainder    <= 6'd0;
            check_count  <= 4'd0;
            check_second <= 1'b0;
            check_ok     <= 1'b1;
        end else if (state == STATE_CHECK) begin
            if (check_done) begin
                dividend     <= zone_len;
                remainder    <= 6'd0;
                check_count  <= 4'd0;
                check_second <= 1'b1;
                check_ok     <= pass_ok;
            end else begin
                dividend    <= {dividend[10:0], 1'b0};
                remainder   <= reduced[5:0];
                check_count <= check_count + 4'd1;
            end
        end
    end

    assign cross_ack     = ack_reg;
    assign cross_err     = err_reg;
    assign cross_rdata   = rdata_reg;
    assign status_busy   = busy;
    assign cfg_run       = run;
    assign cfg_burst_len = burst_len;
    assign cfg_depth     = depth;
    assign cfg_zone_len  = zone_len;
    assign gen_req       = gen_req_reg;
    assign gen_we        = op_we;
    assign gen_addr      = op_addr;
    assign gen_wdata     = op_wdata;
    assign gen_steer_open = steer_open;

endmodule
