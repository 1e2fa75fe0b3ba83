module bf_delay_gen #(
    parameter LINES = 8,
    parameter LANES = LINES / 2
) (
    input                  clk,
    input                  rst,
    input                  scan_en,

    // configuration
    input  [11:0]          cfg_zone_len,

    // steering and table access from bf_ctrl_core
    input                  gen_req,
    input                  gen_we,
    input  [11:0]          gen_addr,
    input  [31:0]          gen_wdata,
    output                 gen_ack,
    output [31:0]          gen_rdata,
    input                  gen_steer_open,

    // row side
    output                 gen_setup_ready,
    output                 gen_row_hold,
    input                  row_beat,
    input                  row_beat_start,
    input  [3:0]           row_beat_row,
    input  [11:0]          row_beat_time,
    output [95:0]          row_q,
    output [15:0]          row_step,
    output [127:0]         row_w,

    // column side
    input                  col_tx_start,
    input                  col_time_req,
    input  [11:0]          col_time,
    output                 col_time_ack,
    output [LANES*96-1:0]  col_d,
    output [127:0]         col_w
);

    localparam [2:0] JOB_TABLE     = 3'd0;
    localparam [2:0] JOB_SETUP     = 3'd1;
    localparam [2:0] JOB_ROW       = 3'd2;
    localparam [2:0] JOB_COL       = 3'd3;
    localparam [2:0] JOB_COL_START = 3'd4;

    localparam [1:0] PASS_NORMAL = 2'd0;
    localparam [1:0] PASS_SWITCH = 2'd1;
    localparam [1:0] PASS_INIT   = 2'd2;

    localparam LANE_BITS  = LANES * 20;
    localparam STAGE_BITS = LANES * 6;

    genvar g;
    integer i;
    integer j;

    // fine delays of both beams of one channel, {q1, q0}
    function [5:0] fine_delays;
        input [19:0] delay0;
        input [19:0] delay1;
        reg       beam1_lower;
        reg       same_sample;
        reg       beam1_next;
        reg       beam0_next;
        reg [2:0] round0;
        reg [2:0] round1;
        reg [2:0] fine0;
        reg [2:0] fine1;
        begin
            beam1_lower = (delay1[19] && !delay0[19]) || ((delay1[19] == delay0[19]) && (delay1[18:0] < delay0[18:0]));
            same_sample = delay0[19:10] == delay1[19:10];
            beam1_next = delay1[19:10] == delay0[19:10] + 10'd1;
            beam0_next = delay0[19:10] == delay1[19:10] + 10'd1;
            round0 = {1'b0, delay0[9:8]} + {2'b00, delay0[7]};
            round1 = {1'b0, delay1[9:8]} + {2'b00, delay1[7]};

            if (beam1_lower && !same_sample) begin
                fine0 = !beam0_next ? 3'd7 : (round0 == 3'd4) ? 3'd7 : 3'd4 + round0;
            end else begin
                fine0 = round0;
            end

            if (!beam1_lower && !same_sample) begin
                fine1 = !beam1_next ? 3'd7 : (round1 == 3'd4) ? 3'd7 : 3'd4 + round1;
            end else begin
                fine1 = round1;
            end

            fine_delays = {fine1, fine0};
        end
    endfunction

    // coarse delay of a channel, the integer part of the lower beam's delay
    function [9:0] coarse_delay;
        input [19:0] delay0;
        input [19:0] delay1;
        reg       beam1_lower;
        begin
            beam1_lower = (delay1[19] && !delay0[19]) || ((delay1[19] == delay0[19]) && (delay1[18:0] < delay0[18:0]));
            coarse_delay = beam1_lower ? delay1[19:10] : delay0[19:10];
        end
    endfunction

    // integer part of a column delay, saturated to 0..63
    function [5:0] clamp_delay;
        input [9:0] whole;
        begin
            if (whole[9]) begin
                clamp_delay = 6'd0;
            end else if (whole[8:6] != 3'd0) begin
                clamp_delay = 6'd63;
            end else begin
                clamp_delay = whole[5:0];
            end
        end
    endfunction

    // access decode
    wire        access_table   = gen_addr[11] || gen_addr[10];
    wire        access_profile = gen_addr[11];
    wire [1:0]  profile_sram   = gen_addr[10:9];
    wire [7:0]  profile_word   = gen_addr[8:1];
    wire        profile_half   = gen_addr[0];
    wire [5:0]  zone_index     = gen_addr[5:0];
    wire [2:0]  steer_group    = gen_addr[6:4];
    wire [3:0]  steer_index    = gen_addr[3:0];

    wire steer_read_now  = gen_req && !access_table && !gen_we;
    wire steer_write_now = gen_req && !access_table && gen_we;
    wire table_request   = gen_req && access_table;

    // steering shadow set
    reg [19:0]         shadow_az_off0;
    reg [19:0]         shadow_az_off1;
    reg [15:0]         shadow_az_step0;
    reg [15:0]         shadow_az_step1;
    reg [7:0]          shadow_row_win_off;
    reg [7:0]          shadow_col_win_off;
    wire [LANES*20-1:0] shadow_el_off;
    wire [LANES*16-1:0] shadow_el_step;

    wire shadow_az_off0_clk;
    wire shadow_az_off1_clk;
    wire shadow_az_step0_clk;
    wire shadow_az_step1_clk;
    wire shadow_row_win_off_clk;
    wire shadow_col_win_off_clk;

    bf_clock_gate u_cg_az_off0 (
        .clk       (clk),
        .enable    (rst || (steer_write_now && steer_group == 3'd2 && steer_index == 4'd0)),
        .scan_en   (scan_en),
        .gated_clk (shadow_az_off0_clk)
    );

    bf_clock_gate u_cg_az_off1 (
        .clk       (clk),
        .enable    (rst || (steer_write_now && steer_group == 3'd2 && steer_index == 4'd1)),
        .scan_en   (scan_en),
        .gated_clk (shadow_az_off1_clk)
    );

    bf_clock_gate u_cg_az_step0 (
        .clk       (clk),
        .enable    (rst || (steer_write_now && steer_group == 3'd2 && steer_index == 4'd2)),
        .scan_en   (scan_en),
        .gated_clk (shadow_az_step0_clk)
    );

    bf_clock_gate u_cg_az_step1 (
        .clk       (clk),
        .enable    (rst || (steer_write_now && steer_group == 3'd2 && steer_index == 4'd3)),
        .scan_en   (scan_en),
        .gated_clk (shadow_az_step1_clk)
    );

    bf_clock_gate u_cg_row_win_off (
        .clk       (clk),
        .enable    (rst || (steer_write_now && steer_group == 3'd2 && steer_index == 4'd4)),
        .scan_en   (scan_en),
        .gated_clk (shadow_row_win_off_clk)
    );

    bf_clock_gate u_cg_col_win_off (
        .clk       (clk),
        .enable    (rst || (steer_write_now && steer_group == 3'd2 && steer_index == 4'd5)),
        .scan_en   (scan_en),
        .gated_clk (shadow_col_win_off_clk)
    );

    always @(posedge shadow_az_off0_clk) begin
        if (rst) begin
            shadow_az_off0 <= 20'd0;
        end else begin
            shadow_az_off0 <= gen_wdata[19:0];
        end
    end

    always @(posedge shadow_az_off1_clk) begin
        if (rst) begin
            shadow_az_off1 <= 20'd0;
        end else begin
            shadow_az_off1 <= gen_wdata[19:0];
        end
    end

    always @(posedge shadow_az_step0_clk) begin
        if (rst) begin
            shadow_az_step0 <= 16'd0;
        end else begin
            shadow_az_step0 <= gen_wdata[15:0];
        end
    end

    always @(posedge shadow_az_step1_clk) begin
        if (rst) begin
            shadow_az_step1 <= 16'd0;
        end else begin
            shadow_az_step1 <= gen_wdata[15:0];
        end
    end

    always @(posedge shadow_row_win_off_clk) begin
        if (rst) begin
            shadow_row_win_off <= 8'd0;
        end else begin
            shadow_row_win_off <= gen_wdata[7:0];
        end
    end

    always @(posedge shadow_col_win_off_clk) begin
        if (rst) begin
            shadow_col_win_off <= 8'd0;
        end else begin
            shadow_col_win_off <= gen_wdata[7:0];
        end
    end

    generate
        for (g = 0; g < LANES; g = g + 1) begin : u_shadow_lane
            reg [19:0] el_off;
            reg [15:0] el_step;
            wire       el_off_clk;
            wire       el_step_clk;

            bf_clock_gate u_cg_el_off (
                .clk       (clk),
                .enable    (rst || (steer_write_now && steer_group == 3'd3 && steer_index == g)),
                .scan_en   (scan_en),
                .gated_clk (el_off_clk)
            );

            bf_clock_gate u_cg_el_step (
                .clk       (clk),
                .enable    (rst || (steer_write_now && steer_group == 3'd4 && steer_index == g)),
                .scan_en   (scan_en),
                .gated_clk (el_step_clk)
            );

            always @(posedge el_off_clk) begin
                if (rst) begin
                    el_off <= 20'd0;
                end else begin
                    el_off <= gen_wdata[19:0];
                end
            end

            always @(posedge el_step_clk) begin
                if (rst) begin
                    el_step <= 16'd0;
                end else begin
                    el_step <= gen_wdata[15:0];
                end
            end

            assign shadow_el_off[g*20 +: 20]  = el_off;
            assign shadow_el_step[g*16 +: 16] = el_step;
        end
    endgenerate

    // steering read back
    reg [31:0] steer_rdata;

    always @(*) begin
        steer_rdata = 32'd0;
        if (steer_group == 3'd2) begin
            case (steer_index)
                4'd0:    steer_rdata = {12'd0, shadow_az_off0};
                4'd1:    steer_rdata = {12'd0, shadow_az_off1};
                4'd2:    steer_rdata = {16'd0, shadow_az_step0};
                4'd3:    steer_rdata = {16'd0, shadow_az_step1};
                4'd4:    steer_rdata = {24'd0, shadow_row_win_off};
                default: steer_rdata = {24'd0, shadow_col_win_off};
            endcase
        end
        for (i = 0; i < LANES; i = i + 1) begin
            if (steer_group == 3'd3 && steer_index == i[3:0]) begin
                steer_rdata = {12'd0, shadow_el_off[i*20 +: 20]};
            end
            if (steer_group == 3'd4 && steer_index == i[3:0]) begin
                steer_rdata = {16'd0, shadow_el_step[i*16 +: 16]};
            end
        end
    end

    // transmit sets, copied from the shadow at the in_start beat
    wire in_start_beat = row_beat && row_beat_start;

    reg in_set;

    reg [19:0] active_az_off0;
    reg [19:0] active_az_off1;
    reg [15:0] active_az_step0;
    reg [15:0] active_az_step1;
    reg [7:0]  active_row_win_off;
    wire       active_clk;

    bf_clock_gate u_cg_active (
        .clk       (clk),
        .enable    (in_start_beat),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always @(posedge active_clk) begin
        active_az_off0     <= shadow_az_off0;
        active_az_off1     <= shadow_az_off1;
        active_az_step0    <= shadow_az_step0;
        active_az_step1    <= shadow_az_step1;
        active_row_win_off <= shadow_row_win_off;
    end

    wire [2*LANES*20-1:0] set_el_off;
    wire [2*LANES*16-1:0] set_el_step;
    wire [15:0]           set_col_win_off;

    generate
        for (g = 0; g < 2; g = g + 1) begin : u_col_set
            reg [LANES*20-1:0] el_off;
            reg [LANES*16-1:0] el_step;
            reg [7:0]          col_win_off;
            wire               set_clk;

            bf_clock_gate u_cg_set (
                .clk       (clk),
                .enable    (in_start_beat && in_set == g),
                .scan_en   (scan_en),
                .gated_clk (set_clk)
            );

            always @(posedge set_clk) begin
                el_off      <= shadow_el_off;
                el_step     <= shadow_el_step;
                col_win_off <= shadow_col_win_off;
            end

            assign set_el_off[g*LANE_BITS +: LANE_BITS] = el_off;
            assign set_el_step[g*LANES*16 +: LANES*16]  = el_step;
            assign set_col_win_off[g*8 +: 8]            = col_win_off;
        end
    endgenerate

    // profile and zone SRAMs
    wire [2:0]     profile_ce;
    wire [2:0]     profile_ce_next;
    wire [2:0]     profile_we;
    wire [7:0]     profile_addr;
    wire [63:0]    profile_wdata;
    wire [3*64-1:0] profile_rdata;

    wire           zone_ce;
    wire           zone_ce_next;
    wire           zone_we;
    wire [5:0]     zone_addr;
    wire [27:0]    zone_rdata;

    generate
        for (g = 0; g < 3; g = g + 1) begin : u_dly_ram
            bf_sram_256x64 u_ram (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (profile_ce[g]),
                .ce_next (profile_ce_next[g]),
                .we      (profile_we[g]),
                .addr    (profile_addr),
                .wdata   (profile_wdata),
                .rdata   (profile_rdata[g*64 +: 64])
            );
        end
    endgenerate

    bf_sram_64x28 u_zone_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (zone_ce),
        .ce_next (zone_ce_next),
        .we      (zone_we),
        .addr    (zone_addr),
        .wdata   (gen_wdata[27:0]),
        .rdata   (zone_rdata)
    );

    // engine state
    reg        job_busy;
    reg [2:0]  job_kind;
    reg [4:0]  job_step;
    reg [5:0]  job_zone;
    reg        job_set;

    reg        pending_table;
    reg        pending_setup;
    reg        pending_row;
    reg        pending_col;
    reg [1:0]  pending_col_start;

    reg        setup_valid;
    reg        row_next_valid;
    reg        col_next_valid;
    reg [1:0]  col_start_valid;

    wire job_table     = job_busy && job_kind == JOB_TABLE;
    wire job_profile   = job_busy && (job_kind == JOB_ROW || job_kind == JOB_COL);
    wire job_items     = job_busy && job_kind != JOB_TABLE;
    wire job_write     = job_items && job_step >= 5'd3;
    wire table_last    = job_table && (job_step == 5'd1 || (!access_profile && gen_we));
    wire job_last      = table_last || (job_items && job_step == 5'd18);

    // row pass control
    reg [3:0]  row_last;
    reg [5:0]  row_zone;
    reg [12:0] row_boundary;
    reg [12:0] row_boundary_last;
    reg [12:0] row_boundary_next;
    reg        row_hold_armed;
    reg        row_beat_delayed;

    wire row_new_burst = row_beat_row != row_last;
    wire row_restart   = !row_beat_start && row_new_burst && row_beat_row != 4'd0;
    wire row_new_block = !row_beat_start && row_new_burst && row_beat_row == 4'd0;
    wire row_switch    = row_new_block && {1'b0, row_beat_time} == row_boundary && row_zone != 6'd63;

    wire row_trigger = row_beat && (row_beat_start || (row_switch && row_zone != 6'd62));

    // column pass control
    reg        col_set;
    reg        col_set_next;
    reg        col_started;
    reg        pass_active;
    reg [3:0]  pass_row;
    reg [1:0]  pass_kind;
    reg        stage_valid;
    reg [1:0]  stage_kind;
    reg        col_request_pending;
    reg        col_ack;
    reg [5:0]  col_zone;
    reg [11:0] col_zone_left;

    wire pass_last        = pass_active && pass_row == 4'd15;
    wire frame_ready      = stage_valid || pass_last;
    wire [1:0] frame_kind = stage_valid ? stage_kind : pass_kind;
    wire frame_weights_ok = frame_kind != PASS_INIT || col_start_valid[col_set];
    wire col_request      = col_time_req || col_request_pending;
    wire ack_now          = col_request && frame_ready && frame_weights_ok && !col_tx_start;
    wire stage_free       = (!stage_valid && !pass_last) || ack_now;
    wire next_switch      = col_zone_left == 12'd1 && col_zone != 6'd63;
    wire start_pass       = col_started && (!pass_active || pass_last) && stage_free && (!next_switch || col_next_valid) && !col_tx_start;

    wire col_trigger = col_tx_start || (ack_now && frame_kind == PASS_SWITCH && col_zone != 6'd63);

    // job selection
    wire job_pick = !job_busy && (pending_table || pending_setup || pending_row || pending_col || pending_col_start != 2'b00);
    reg [2:0] pick_kind;
    reg       pick_set;

    always @(*) begin
        pick_set = 1'b0;
        if (pending_table) begin
            pick_kind = JOB_TABLE;
        end else if (pending_setup) begin
            pick_kind = JOB_SETUP;
        end else if (pending_row) begin
            pick_kind = JOB_ROW;
        end else if (pending_col) begin
            pick_kind = JOB_COL;
        end else begin
            pick_kind = JOB_COL_START;
            pick_set  = !pending_col_start[0];
        end
    end

    // table access: reads and zone writes take step 0; a profile half write reads at
    // step 0 and writes the merged word at step 1
    wire [63:0] table_word_rdata = profile_rdata[profile_sram*64 +: 64];
    wire [63:0] table_merged     = profile_half ? {gen_wdata, table_word_rdata[31:0]} : {table_word_rdata[63:32], gen_wdata};
    wire        table_write_now  = job_table && gen_we && (access_profile ? job_step == 5'd1 : job_step == 5'd0);

    // profile items: item k is read at step k + 1, captured at k + 2 and used at k + 3;
    // a column job reads its correction (slot 32) at step 0
    reg  [1:0] item_word;
    reg  [1:0] item_sram;
    reg  [1:0] item_field;
    reg  [1:0] capture_word;
    reg  [1:0] capture_sram;
    reg  [1:0] capture_field;

    wire       correction_step = job_step == 5'd0;
    wire [1:0] issue_word      = correction_step ? 2'd3 : item_word;
    wire [1:0] issue_sram      = correction_step ? 2'd1 : item_sram;
    wire [1:0] issue_field     = correction_step ? 2'd2 : item_field;
    wire       item_advance    = job_items && job_step != 5'd0 && job_step <= 5'd16;
    wire       issue_active    = job_profile && job_step <= 5'd16 && (job_step != 5'd0 || job_kind == JOB_COL);

    always @(posedge clk) begin
        if (job_pick) begin
            item_word  <= (pick_kind == JOB_COL) ? 2'd1 : 2'd0;
            item_sram  <= (pick_kind == JOB_COL) ? 2'd2 : 2'd0;
            item_field <= (pick_kind == JOB_COL) ? 2'd1 : 2'd0;
        end else if (item_advance) begin
            if (item_field != 2'd2) begin
                item_field <= item_field + 2'd1;
            end else begin
                item_field <= 2'd0;
                if (item_sram != 2'd2) begin
                    item_sram <= item_sram + 2'd1;
                end else begin
                    item_sram <= 2'd0;
                    item_word <= item_word + 2'd1;
                end
            end
        end
        capture_word  <= issue_word;
        capture_sram  <= issue_sram;
        capture_field <= issue_field;
    end

    generate
        for (g = 0; g < 3; g = g + 1) begin : u_profile_port
            assign profile_ce[g] = (job_table && access_profile && profile_sram == g && (job_step == 5'd0 || gen_we))
                                   || (issue_active && issue_sram == g);
            assign profile_we[g] = job_table && access_profile && gen_we && job_step == 5'd1 && profile_sram == g;
        end
    endgenerate

    assign profile_addr  = job_table ? profile_word : {job_zone, issue_word};
    assign profile_wdata = table_merged;

    assign zone_ce   = (job_table && !access_profile && job_step == 5'd0) || (job_profile && job_step == 5'd0);

    // job state of the next cycle, for the SRAM clock gates. The table request's address
    // and write flag stay fixed from the request until the job ends
    wire       job_busy_next     = !rst && (job_pick || (job_busy && !job_last));
    wire [2:0] job_kind_next     = rst ? JOB_TABLE : job_pick ? pick_kind : job_kind;
    wire [4:0] job_step_next     = (rst || job_pick) ? 5'd0 : (job_busy && !job_last) ? job_step + 5'd1 : job_step;
    wire       job_table_next    = job_busy_next && job_kind_next == JOB_TABLE;
    wire       job_profile_next  = job_busy_next && (job_kind_next == JOB_ROW || job_kind_next == JOB_COL);
    wire       item_sram_wraps   = item_advance && item_field == 2'd2;
    wire [1:0] item_sram_next    = job_pick ? ((pick_kind == JOB_COL) ? 2'd2 : 2'd0)
                                 : item_sram_wraps ? ((item_sram == 2'd2) ? 2'd0 : item_sram + 2'd1)
                                 : item_sram;
    wire [1:0] issue_sram_next   = (job_step_next == 5'd0) ? 2'd1 : item_sram_next;
    wire       issue_active_next = job_profile_next && job_step_next <= 5'd16 && (job_step_next != 5'd0 || job_kind_next == JOB_COL);

    generate
        for (g = 0; g < 3; g = g + 1) begin : u_profile_gate
            assign profile_ce_next[g] = (job_table_next && access_profile && profile_sram == g && (job_step_next == 5'd0 || gen_we))
                                        || (issue_active_next && issue_sram_next == g);
        end
    endgenerate

    assign zone_ce_next = (job_table_next && !access_profile && job_step_next == 5'd0) || (job_profile_next && job_step_next == 5'd0);
    assign zone_we   = job_table && !access_profile && gen_we;
    assign zone_addr = job_table ? zone_index : job_zone;

    // zone 0 copy of the profile words and the zone word, written with the table
    wire [11*63-1:0] mirror_words;
    reg  [27:0]      zone_mirror;
    wire             zone_mirror_clk;

    generate
        for (g = 0; g < 11; g = g + 1) begin : u_mirror
            localparam integer SRAM = g / 4;
            localparam integer WORD = g % 4;
            reg [62:0] word;
            wire       word_clk;

            bf_clock_gate u_cg_word (
                .clk       (clk),
                .enable    (table_write_now && access_profile && profile_word == WORD[7:0] && profile_sram == SRAM[1:0]),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                word <= table_merged[62:0];
            end

            assign mirror_words[g*63 +: 63] = word;
        end
    endgenerate

    bf_clock_gate u_cg_zone_mirror (
        .clk       (clk),
        .enable    (table_write_now && !access_profile && zone_index == 6'd0),
        .scan_en   (scan_en),
        .gated_clk (zone_mirror_clk)
    );

    always @(posedge zone_mirror_clk) begin
        zone_mirror <= gen_wdata[27:0];
    end

    // slot j of zone 0 lies in mirror word 4 * sram + word
    wire [33*21-1:0] mirror_slots;

    generate
        for (g = 0; g < 33; g = g + 1) begin : u_mirror_slot
            assign mirror_slots[g*21 +: 21] = mirror_words[(((g / 3) % 3) * 4 + g / 9) * 63 + (g % 3) * 21 +: 21];
        end
    endgenerate

    wire [20:0] sram_slot   = profile_rdata[capture_sram*64 + capture_field*21 +: 21];
    wire [20:0] mirror_slot = mirror_words[({capture_sram, capture_word})*63 + capture_field*21 +: 21];

    reg [20:0] item;
    reg [11:0] correction;

    always @(posedge clk) begin
        if (job_items) begin
            item <= (job_kind == JOB_SETUP) ? mirror_slot : sram_slot;
        end
        if (job_kind == JOB_COL && job_step == 5'd1) begin
            correction <= sram_slot[11:0];
        end
    end

    // window of the job's zone
    wire        window_from_mirror = job_kind == JOB_SETUP || job_kind == JOB_COL_START;
    wire        window_of_row      = job_kind == JOB_SETUP || job_kind == JOB_ROW;
    wire [27:0] window_word        = window_from_mirror ? zone_mirror : zone_rdata;
    wire [6:0]  window_centre_field = window_of_row ? window_word[6:0] : window_word[20:14];
    wire [6:0]  window_width_field  = window_of_row ? window_word[13:7] : window_word[27:21];
    reg  [7:0]  window_offset;

    always @(*) begin
        case (job_kind)
            JOB_SETUP: window_offset = shadow_row_win_off;
            JOB_ROW:   window_offset = active_row_win_off;
            JOB_COL:   window_offset = set_col_win_off[col_set*8 +: 8];
            default:   window_offset = set_col_win_off[job_set*8 +: 8];
        endcase
    end

    reg [8:0] window_centre;
    reg [5:0] window_width;
    reg [9:0] window_position;

    always @(posedge clk) begin
        if (job_items && job_step == 5'd1) begin
            window_centre <= {{2{window_centre_field[6]}}, window_centre_field} + {window_offset[7], window_offset};
            window_width  <= (window_width_field > 7'd32) ? 6'd32 : window_width_field[5:0];
        end
        if (job_items && job_step == 5'd2) begin
            window_position <= {5'd0, window_width[5:1]} - {window_centre[8], window_centre};
        end else if (job_write) begin
            window_position <= window_position + 10'd1;
        end
    end

    wire [7:0] rom_weight;
    wire [4:0] rom_width = window_width[4:0] - 5'd1;

    bf_hann_rom u_hann_rom (
        .width_m1 (rom_width),
        .position (window_position[4:0]),
        .weight   (rom_weight)
    );

    wire       window_inside = window_width != 6'd0 && window_position[9:5] == 5'd0 && {1'b0, window_position[4:0]} < window_width;
    wire [7:0] window_weight = window_inside ? rom_weight : 8'd0;

    // steering sums AZ_OFF[a] + c * AZ_STEP[a], stepped once per channel
    reg [19:0] steer_sum0;
    reg [19:0] steer_sum1;

    wire        steer_from_shadow = job_kind == JOB_SETUP;
    wire [19:0] steer_off0  = steer_from_shadow ? shadow_az_off0 : active_az_off0;
    wire [19:0] steer_off1  = steer_from_shadow ? shadow_az_off1 : active_az_off1;
    wire [15:0] steer_step0 = steer_from_shadow ? shadow_az_step0 : active_az_step0;
    wire [15:0] steer_step1 = steer_from_shadow ? shadow_az_step1 : active_az_step1;

    always @(posedge clk) begin
        if (job_items && job_step == 5'd2) begin
            steer_sum0 <= steer_off0;
            steer_sum1 <= steer_off1;
        end else if (job_write) begin
            steer_sum0 <= steer_sum0 + {{4{steer_step0[15]}}, steer_step0};
            steer_sum1 <= steer_sum1 + {{4{steer_step1[15]}}, steer_step1};
        end
    end

    wire [19:0] item_start_delay0 = {1'b0, item[11:0], 7'd0} + steer_sum0;
    wire [19:0] item_start_delay1 = {1'b0, item[11:0], 7'd0} + steer_sum1;
    wire [12:0] item_col_start    = {1'b0, item[11:0]} + {correction[11], correction};
    wire [8:0]  item_slope        = item[20:12];

    // engine bookkeeping
    wire setup_trigger = steer_write_now || table_write_now;

    wire [1:0] col_start_trigger = in_start_beat ? (in_set ? 2'b10 : 2'b01) : 2'b00;

    always @(posedge clk) begin
        if (rst) begin
            job_busy          <= 1'b0;
            job_kind          <= JOB_TABLE;
            job_step          <= 5'd0;
            job_zone          <= 6'd0;
            job_set           <= 1'b0;
            pending_table     <= 1'b0;
            pending_setup     <= 1'b1;
            pending_row       <= 1'b0;
            pending_col       <= 1'b0;
            pending_col_start <= 2'b00;
            setup_valid       <= 1'b0;
            row_next_valid    <= 1'b0;
            col_next_valid    <= 1'b0;
            col_start_valid   <= 2'b00;
        end else begin
            if (job_pick) begin
                job_busy <= 1'b1;
                job_kind <= pick_kind;
                job_step <= 5'd0;
                job_set  <= pick_set;
                job_zone <= (pick_kind == JOB_ROW) ? row_zone + 6'd1 : col_zone + 6'd1;
            end else if (job_last) begin
                job_busy <= 1'b0;
            end else if (job_busy) begin
                job_step <= job_step + 5'd1;
            end

            if (table_request) begin
                pending_table <= 1'b1;
            end else if (job_pick && pick_kind == JOB_TABLE) begin
                pending_table <= 1'b0;
            end

            if (setup_trigger) begin
                pending_setup <= 1'b1;
            end else if (job_pick && pick_kind == JOB_SETUP) begin
                pending_setup <= 1'b0;
            end

            if (row_trigger) begin
                pending_row <= 1'b1;
            end else if (job_pick && pick_kind == JOB_ROW) begin
                pending_row <= 1'b0;
            end

            if (col_trigger) begin
                pending_col <= 1'b1;
            end else if (job_pick && pick_kind == JOB_COL) begin
                pending_col <= 1'b0;
            end

            for (i = 0; i < 2; i = i + 1) begin
                if (col_start_trigger[i]) begin
                    pending_col_start[i] <= 1'b1;
                end else if (job_pick && pick_kind == JOB_COL_START && pick_set == i[0]) begin
                    pending_col_start[i] <= 1'b0;
                end
            end

            if (setup_trigger) begin
                setup_valid <= 1'b0;
            end else if (job_last && job_kind == JOB_SETUP) begin
                setup_valid <= !pending_setup;
            end

            if (row_trigger) begin
                row_next_valid <= 1'b0;
            end else if (job_last && job_kind == JOB_ROW) begin
                row_next_valid <= !pending_row;
            end

            if (col_trigger) begin
                col_next_valid <= 1'b0;
            end else if (job_last && job_kind == JOB_COL) begin
                col_next_valid <= !pending_col;
            end

            for (i = 0; i < 2; i = i + 1) begin
                if (col_start_trigger[i]) begin
                    col_start_valid[i] <= 1'b0;
                end else if (job_last && job_kind == JOB_COL_START && job_set == i[0]) begin
                    col_start_valid[i] <= !pending_col_start[i];
                end
            end
        end
    end

    // access answers
    reg        gen_ack_q;
    reg [31:0] gen_rdata_q;

    always @(posedge clk) begin
        if (rst) begin
            gen_ack_q   <= 1'b0;
            gen_rdata_q <= 32'd0;
        end else begin
            gen_ack_q <= steer_read_now || steer_write_now || table_last;
            if (steer_read_now) begin
                gen_rdata_q <= steer_rdata;
            end else if (steer_write_now) begin
                gen_rdata_q <= 32'd0;
            end else if (table_last) begin
                if (gen_we) begin
                    gen_rdata_q <= 32'd0;
                end else if (access_profile) begin
                    gen_rdata_q <= profile_half ? table_word_rdata[63:32] : table_word_rdata[31:0];
                end else begin
                    gen_rdata_q <= {4'd0, zone_rdata};
                end
            end
        end
    end

    assign gen_ack   = gen_ack_q;
    assign gen_rdata = gen_rdata_q;
    assign gen_setup_ready = setup_valid && !gen_steer_open;

    // set-up bank: zone 0 delays of the next transmit and its zone 0 row weights
    reg [639:0] row_start_bank;
    reg [127:0] row_start_weight;
    wire        setup_bank_clk;

    bf_clock_gate u_cg_setup_bank (
        .clk       (clk),
        .enable    (job_write && job_kind == JOB_SETUP),
        .scan_en   (scan_en),
        .gated_clk (setup_bank_clk)
    );

    always @(posedge setup_bank_clk) begin
        row_start_bank   <= {item_start_delay1, item_start_delay0, row_start_bank[639:40]};
        row_start_weight <= {window_weight, row_start_weight[127:8]};
    end

    // next row zone: start delays, slopes and weights
    reg [639:0] row_zone_bank;
    reg [143:0] row_next_slope;
    reg [127:0] row_next_weight;
    wire        row_next_clk;

    bf_clock_gate u_cg_row_next (
        .clk       (clk),
        .enable    (job_write && job_kind == JOB_ROW),
        .scan_en   (scan_en),
        .gated_clk (row_next_clk)
    );

    always @(posedge row_next_clk) begin
        row_zone_bank   <= {item_start_delay1, item_start_delay0, row_zone_bank[639:40]};
        row_next_slope  <= {item_slope, row_next_slope[143:9]};
        row_next_weight <= {window_weight, row_next_weight[127:8]};
    end

    // next column zone; the start and slope banks are also shifted out by a switch pass
    reg [207:0] col_next_start;
    reg [143:0] col_next_slope;
    reg [127:0] col_next_weight;
    wire        col_next_start_clk;
    wire        col_next_slope_clk;
    wire        col_next_weight_clk;
    wire        col_job_write = job_write && job_kind == JOB_COL;
    wire        switch_start  = start_pass && next_switch;
    wire        switch_rows   = pass_active && pass_kind == PASS_SWITCH;

    bf_clock_gate u_cg_col_next_start (
        .clk       (clk),
        .enable    (col_job_write || switch_start || switch_rows),
        .scan_en   (scan_en),
        .gated_clk (col_next_start_clk)
    );

    bf_clock_gate u_cg_col_next_slope (
        .clk       (clk),
        .enable    (col_job_write || switch_rows),
        .scan_en   (scan_en),
        .gated_clk (col_next_slope_clk)
    );

    bf_clock_gate u_cg_col_next_weight (
        .clk       (clk),
        .enable    (col_job_write),
        .scan_en   (scan_en),
        .gated_clk (col_next_weight_clk)
    );

    always @(posedge col_next_start_clk) begin
        col_next_start <= {item_col_start, col_next_start[207:13]};
    end

    always @(posedge col_next_slope_clk) begin
        col_next_slope <= {item_slope, col_next_slope[143:9]};
    end

    always @(posedge col_next_weight_clk) begin
        col_next_weight <= {window_weight, col_next_weight[127:8]};
    end

    // zone 0 column weights of each transmit set
    wire [255:0] col_start_weight;

    generate
        for (g = 0; g < 2; g = g + 1) begin : u_col_start_weight
            reg [127:0] weight;
            wire        weight_clk;

            bf_clock_gate u_cg_weight (
                .clk       (clk),
                .enable    (job_write && job_kind == JOB_COL_START && job_set == g),
                .scan_en   (scan_en),
                .gated_clk (weight_clk)
            );

            always @(posedge weight_clk) begin
                weight <= {window_weight, weight[127:8]};
            end

            assign col_start_weight[g*128 +: 128] = weight;
        end
    endgenerate

    // row pass, stage A: delays of the beat
    reg  [639:0] row_delay;
    reg  [639:0] row_snapshot;
    reg  [143:0] row_slope;
    reg  [127:0] row_weight;
    reg  [639:0] row_delay_next;
    wire         row_delay_clk;
    wire         row_snapshot_clk;
    wire         row_zone_clk;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            if (row_beat_start) begin
                row_delay_next[i*20 +: 20] = row_start_bank[i*20 +: 20];
            end else if (row_switch) begin
                row_delay_next[i*20 +: 20] = row_zone_bank[i*20 +: 20];
            end else if (row_restart) begin
                row_delay_next[i*20 +: 20] = row_snapshot[i*20 +: 20];
            end else begin
                row_delay_next[i*20 +: 20] = row_delay[i*20 +: 20] + {{11{row_slope[(i/2)*9 + 8]}}, row_slope[(i/2)*9 +: 9]};
            end
        end
    end

    bf_clock_gate u_cg_row_delay (
        .clk       (clk),
        .enable    (row_beat),
        .scan_en   (scan_en),
        .gated_clk (row_delay_clk)
    );

    bf_clock_gate u_cg_row_snapshot (
        .clk       (clk),
        .enable    (row_beat && (row_beat_start || row_new_block)),
        .scan_en   (scan_en),
        .gated_clk (row_snapshot_clk)
    );

    bf_clock_gate u_cg_row_zone (
        .clk       (clk),
        .enable    (row_beat && (row_beat_start || row_switch)),
        .scan_en   (scan_en),
        .gated_clk (row_zone_clk)
    );

    reg row_restart_seen;
    reg row_block_seen;

    always @(posedge row_delay_clk) begin
        row_delay        <= row_delay_next;
        row_restart_seen <= row_restart;
        row_block_seen   <= row_new_block;
    end

    always @(posedge row_snapshot_clk) begin
        row_snapshot <= row_delay_next;
    end

    always @(posedge row_zone_clk) begin
        if (row_beat_start) begin
            for (i = 0; i < 16; i = i + 1) begin
                row_slope[i*9 +: 9] <= mirror_slots[i*21 + 12 +: 9];
            end
            row_weight <= row_start_weight;
        end else begin
            row_slope  <= row_next_slope;
            row_weight <= row_next_weight;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            row_last         <= 4'd0;
            row_zone         <= 6'd0;
            row_boundary     <= 13'd0;
            row_hold_armed   <= 1'b0;
            row_beat_delayed <= 1'b0;
            in_set           <= 1'b0;
        end else begin
            row_beat_delayed <= row_beat;
            if (row_beat) begin
                row_last       <= row_beat_row;
                row_hold_armed <= !row_beat_start && row_beat_row == 4'd15 && {1'b0, row_beat_time} + 13'd1 == row_boundary && row_zone != 6'd63;
                if (row_beat_start) begin
                    row_zone     <= 6'd0;
                    row_boundary <= {1'b0, cfg_zone_len};
                    in_set       <= !in_set;
                end else if (row_switch) begin
                    row_zone     <= row_zone + 6'd1;
                    row_boundary <= row_boundary_next;
                end
            end
        end
    end

    // ready by the next beat, which comes two cycles or more after a change
    always @(posedge clk) begin
        row_boundary_next <= row_boundary + {1'b0, cfg_zone_len};
        row_boundary_last <= row_boundary - 13'd1;
    end

    // in_ready is a register, so the hold must already show in the capture cycle of a zone's last beat
    wire row_hold_now = row_beat && !row_beat_start && row_beat_row == 4'd15 && {1'b0, row_beat_time} == row_boundary_last && row_zone != 6'd63;

    assign gen_row_hold = (row_hold_armed || row_hold_now) && !row_next_valid;

    // row pass, stage B: quarter-sample fine delays
    reg  [95:0] row_q_reg;
    wire        row_q_clk;

    bf_clock_gate u_cg_row_q (
        .clk       (clk),
        .enable    (row_beat_delayed),
        .scan_en   (scan_en),
        .gated_clk (row_q_clk)
    );

    always @(posedge row_q_clk) begin
        for (i = 0; i < 16; i = i + 1) begin
            {row_q_reg[(16 + i)*3 +: 3], row_q_reg[i*3 +: 3]} <= fine_delays(row_delay[i*40 +: 20], row_delay[i*40 + 20 +: 20]);
        end
    end

    // row pass, stage B: coarse steps
    // the row pass takes the flag in the capture cycle, straight from the comparison
    // a burst's first beat follows the sample time before its block, which every row
    // shares, so that coarse delay is kept from the first beat of each block
    reg  [159:0] row_coarse_after;
    reg  [159:0] row_coarse_block;
    wire [159:0] row_coarse;
    wire         row_block_clk;

    generate
        for (g = 0; g < 16; g = g + 1) begin : u_coarse
            assign row_coarse[g*10 +: 10] = coarse_delay(row_delay[g*40 +: 20], row_delay[g*40 + 20 +: 20]);
            assign row_step[g] = row_coarse[g*10 +: 10] == (row_restart_seen ? row_coarse_block[g*10 +: 10] : row_coarse_after[g*10 +: 10]);
        end
    endgenerate

    bf_clock_gate u_cg_row_block (
        .clk       (clk),
        .enable    (row_beat_delayed && row_block_seen),
        .scan_en   (scan_en),
        .gated_clk (row_block_clk)
    );

    always @(posedge row_q_clk) begin
        for (i = 0; i < 16; i = i + 1) begin
            row_coarse_after[i*10 +: 10] <= row_coarse[i*10 +: 10] + 10'd1;
        end
    end

    always @(posedge row_block_clk) begin
        row_coarse_block <= row_coarse_after;
    end

    assign row_q = row_q_reg;
    assign row_w = row_weight;

    // column pass: zone 0 rows straight from the mirror
    wire [3:0]  init_row_index    = pass_row + 4'd1;
    wire [11:0] mirror_correction = mirror_slots[32*21 +: 12];
    wire [11:0] mirror_row_start  = mirror_slots[(16 + init_row_index)*21 +: 12];
    wire [8:0]  mirror_row_slope  = mirror_slots[(16 + pass_row)*21 + 12 +: 9];
    wire [12:0] init_zone_start   = {1'b0, mirror_row_start} + {mirror_correction[11], mirror_correction};
    wire [12:0] init_first_start  = {1'b0, mirror_slots[16*21 +: 12]} + {mirror_correction[11], mirror_correction};

    wire load_offset = col_tx_start || start_pass;
    wire use_set     = col_tx_start ? col_set_next : col_set;

    wire [LANE_BITS-1:0] lane_el_off  = set_el_off[use_set*LANE_BITS +: LANE_BITS];
    wire [LANES*16-1:0]  lane_el_step = set_el_step[col_set*LANES*16 +: LANES*16];

    // row sums G(r) = Frow(r) + CORR * 128 and their slopes rotate once per row cycle, so
    // row r is at the head in row cycle r; the next row is one place further
    reg  [319:0] col_row_bank;
    reg  [143:0] col_slope_bank;
    wire         col_bank_clk;

    wire [1:0]  prepare_kind  = col_tx_start ? PASS_INIT : start_pass ? (next_switch ? PASS_SWITCH : PASS_NORMAL) : pass_kind;
    wire [19:0] prepare_row   = pass_active ? col_row_bank[39:20] : col_row_bank[19:0];
    wire [8:0]  prepare_slope = pass_active ? col_slope_bank[17:9] : col_slope_bank[8:0];
    reg  [19:0] prepare_value;
    reg  [8:0]  col_slope_in;

    always @(*) begin
        case (prepare_kind)
            PASS_INIT:   prepare_value = col_tx_start ? {init_first_start, 7'd0} : {init_zone_start, 7'd0};
            PASS_SWITCH: prepare_value = {col_next_start[12:0], 7'd0};
            default:     prepare_value = prepare_row + {{11{prepare_slope[8]}}, prepare_slope};
        endcase
        case (pass_kind)
            PASS_INIT:   col_slope_in = mirror_row_slope;
            PASS_SWITCH: col_slope_in = col_next_slope[8:0];
            default:     col_slope_in = col_slope_bank[8:0];
        endcase
    end

    // G of the row in process at the new output time, and the per-lane elevation offsets
    // EL_OFF + r * EL_STEP, stepped once per row
    reg  [19:0]          row_value;
    reg  [LANE_BITS-1:0] lane_offset;
    wire                 lane_offset_clk;

    bf_clock_gate u_cg_lane_offset (
        .clk       (clk),
        .enable    (load_offset || pass_active),
        .scan_en   (scan_en),
        .gated_clk (lane_offset_clk)
    );

    always @(posedge lane_offset_clk) begin
        row_value <= prepare_value;
        for (i = 0; i < LANES; i = i + 1) begin
            if (load_offset) begin
                lane_offset[i*20 +: 20] <= lane_el_off[i*20 +: 20];
            end else begin
                lane_offset[i*20 +: 20] <= lane_offset[i*20 +: 20] + {{4{lane_el_step[i*16 + 15]}}, lane_el_step[i*16 +: 16]};
            end
        end
    end

    bf_clock_gate u_cg_col_bank (
        .clk       (clk),
        .enable    (pass_active),
        .scan_en   (scan_en),
        .gated_clk (col_bank_clk)
    );

    always @(posedge col_bank_clk) begin
        col_row_bank   <= {row_value, col_row_bank[319:20]};
        col_slope_bank <= {col_slope_in, col_slope_bank[143:9]};
    end

    reg [LANE_BITS-1:0]  col_delay_new;
    reg [STAGE_BITS-1:0] col_stage_new;

    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            col_delay_new[i*20 +: 20] = row_value + lane_offset[i*20 +: 20];
            col_stage_new[i*6 +: 6]   = clamp_delay(col_delay_new[i*20 + 10 +: 10]);
        end
    end

    // staging of the next output time, one gated row per cycle
    wire [16*STAGE_BITS-1:0] col_stage;

    generate
        for (g = 0; g < 16; g = g + 1) begin : u_stage_row
            reg [STAGE_BITS-1:0] row;
            wire                 row_clk;

            bf_clock_gate u_cg_row (
                .clk       (clk),
                .enable    (pass_active && pass_row == g),
                .scan_en   (scan_en),
                .gated_clk (row_clk)
            );

            always @(posedge row_clk) begin
                row <= col_stage_new;
            end

            assign col_stage[g*STAGE_BITS +: STAGE_BITS] = row;
        end
    endgenerate

    // column outputs, lane-major; row 15 is taken from the pass when the ack meets its last row
    reg  [LANES*96-1:0] col_d_reg;
    reg  [127:0]        col_w_reg;
    wire                col_d_clk;
    wire                col_w_clk;

    bf_clock_gate u_cg_col_d (
        .clk       (clk),
        .enable    (ack_now),
        .scan_en   (scan_en),
        .gated_clk (col_d_clk)
    );

    bf_clock_gate u_cg_col_w (
        .clk       (clk),
        .enable    (ack_now && frame_kind != PASS_NORMAL),
        .scan_en   (scan_en),
        .gated_clk (col_w_clk)
    );

    always @(posedge col_d_clk) begin
        for (i = 0; i < LANES; i = i + 1) begin
            for (j = 0; j < 16; j = j + 1) begin
                if (j == 15 && !stage_valid) begin
                    col_d_reg[(i*16 + j)*6 +: 6] <= col_stage_new[i*6 +: 6];
                end else begin
                    col_d_reg[(i*16 + j)*6 +: 6] <= col_stage[j*STAGE_BITS + i*6 +: 6];
                end
            end
        end
    end

    always @(posedge col_w_clk) begin
        if (frame_kind == PASS_INIT) begin
            col_w_reg <= col_start_weight[col_set*128 +: 128];
        end else begin
            col_w_reg <= col_next_weight;
        end
    end

    assign col_d        = col_d_reg;
    assign col_w        = col_w_reg;
    assign col_time_ack = col_ack;

    // requests come in order of output time from 0 after col_tx_start
    // plain check, because the sign-off bench is compiled without assertion support
`ifndef SYNTHESIS
    reg [11:0] col_expected;

    always @(posedge clk) begin
        if (rst || col_tx_start) begin
            col_expected <= 12'd0;
        end else if (ack_now) begin
            col_expected <= col_expected + 12'd1;
        end
    end

    // an unknown compare fails too
    always @(posedge clk) begin
        if (!rst && col_time_req) begin
            if ((col_time == col_expected) !== 1'b1) begin
                $error("column output time out of order");
            end
        end
    end
`endif

    // column pass sequencing
    always @(posedge clk) begin
        if (rst) begin
            col_set             <= 1'b0;
            col_set_next        <= 1'b0;
            col_started         <= 1'b0;
            pass_active         <= 1'b0;
            pass_row            <= 4'd0;
            pass_kind           <= PASS_NORMAL;
            stage_valid         <= 1'b0;
            stage_kind          <= PASS_NORMAL;
            col_request_pending <= 1'b0;
            col_ack             <= 1'b0;
            col_zone            <= 6'd0;
            col_zone_left       <= 12'd0;
        end else begin
            col_ack <= ack_now;

            if (col_tx_start) begin
                col_set             <= col_set_next;
                col_set_next        <= !col_set_next;
                col_started         <= 1'b1;
                pass_active         <= 1'b1;
                pass_row            <= 4'd0;
                pass_kind           <= PASS_INIT;
                stage_valid         <= 1'b0;
                col_request_pending <= 1'b0;
                col_zone            <= 6'd0;
                col_zone_left       <= cfg_zone_len;
            end else begin
                col_request_pending <= col_request && !ack_now;

                if (pass_last && !ack_now) begin
                    stage_valid <= 1'b1;
                    stage_kind  <= pass_kind;
                end else if (ack_now) begin
                    stage_valid <= 1'b0;
                end

                if (start_pass) begin
                    pass_active <= 1'b1;
                    pass_row    <= 4'd0;
                    if (next_switch) begin
                        pass_kind     <= PASS_SWITCH;
                        col_zone      <= col_zone + 6'd1;
                        col_zone_left <= cfg_zone_len;
                    end else begin
                        pass_kind     <= PASS_NORMAL;
                        col_zone_left <= col_zone_left - 12'd1;
                    end
                end else if (pass_last) begin
                    pass_active <= 1'b0;
                end else if (pass_active) begin
                    pass_row <= pass_row + 4'd1;
                end
            end
        end
    end

endmodule
