module dec_top
    import dec_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst_n,

    // predecoder
    input  logic                             pd_valid,
    input  logic                             pd_type,
    input  logic [8*WINDOW_BYTES-1:0]        pd_bytes,
    input  logic [WINDOW_BYTES-1:0]          pd_start,
    input  logic [WINDOW_BYTES-1:0]          pd_end,
    output logic                             pd_ready,

    // micro-op decoders
    output logic [SLOTS-1:0]                 uop_valid,
    output logic [SLOTS*RECORD_BITS-1:0]     uop_record,
    input  logic [SLOTS-1:0]                 uop_ready,

    // scan
    input  logic                             scan_en,
    input  logic [55:0]                      scan_in,
    output logic [55:0]                      scan_out
);

    logic rst_n_q;
    logic advance;

    logic                        s0_window;
    logic                        s0_config;
    logic                        s0_take;
    logic [8*WINDOW_BYTES-1:0]   s0_bytes;
    logic [WINDOW_BYTES-1:0]     s0_start;
    logic [WINDOW_BYTES-1:0]     s0_end;
    logic [2:0]                  config_current;

    logic                        pass_active;
    logic [SLOTS-1:0]            group_valid;
    logic [SLOTS-1:0][6:0]       group_start;
    logic [SLOTS-1:0][3:0]       group_length;
    logic [SLOTS-1:0]            group_last;
    logic [WINDOW_BYTES-1:0]     remain_next;
    logic                        more_next;

    logic [8*VIEW_BYTES-1:0]     view;
    logic [SLOTS-1:0]            iso;
    logic [SLOTS-1:0][8*VIEW_BYTES-1:0] slot_view;
    logic [SLOTS-1:0]            slot_valid;
    logic [SLOTS-1:0][6:0]       slot_start;
    logic [SLOTS-1:0][3:0]       slot_length;
    logic [SLOTS-1:0][2:0]       slot_config;
    logic [SLOTS-1:0]            slot_group;
    logic [SLOTS-1:0]            slot_last;
    logic                        s1_more;
    logic [WINDOW_BYTES-1:0]     s1_remain;
    logic [WINDOW_BYTES-1:0]     s1_end;

    logic [SLOTS-1:0]                  rec_valid;
    logic [SLOTS-1:0][RECORD_BITS-1:0] rec_data;
    logic [SLOTS-1:0]                  skid_full_next;

    // reset and advance
    dec_pipe_ctrl u_pipe_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .skid_full_next (skid_full_next),
        .rst_n_q        (rst_n_q),
        .advance        (advance)
    );

    // S0
    dec_window_in u_window_in (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .pd_valid       (pd_valid),
        .pd_type        (pd_type),
        .pd_bytes       (pd_bytes),
        .pd_start       (pd_start),
        .pd_end         (pd_end),
        .pd_ready       (pd_ready),
        .s1_more        (s1_more),
        .advance        (advance),
        .s0_window      (s0_window),
        .s0_config      (s0_config),
        .s0_take        (s0_take),
        .s0_bytes       (s0_bytes),
        .s0_start       (s0_start),
        .s0_end         (s0_end),
        .config_current (config_current)
    );

    // slot assignment
    dec_slot_assign u_slot_assign (
        .clk          (clk),
        .rst_n_q      (rst_n_q),
        .s0_window    (s0_window),
        .s0_config    (s0_config),
        .s0_take      (s0_take),
        .s0_start     (s0_start),
        .s0_end       (s0_end),
        .s1_more      (s1_more),
        .s1_remain    (s1_remain),
        .s1_end       (s1_end),
        .pass_active  (pass_active),
        .group_valid  (group_valid),
        .group_start  (group_start),
        .group_length (group_length),
        .group_last   (group_last),
        .remain_next  (remain_next),
        .more_next    (more_next)
    );

    // S1
    dec_broadcast u_broadcast (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .advance        (advance),
        .s0_take        (s0_take),
        .s0_bytes       (s0_bytes),
        .s0_end         (s0_end),
        .config_current (config_current),
        .pass_active    (pass_active),
        .group_valid    (group_valid),
        .group_start    (group_start),
        .group_length   (group_length),
        .group_last     (group_last),
        .remain_next    (remain_next),
        .more_next      (more_next),
        .view           (view),
        .iso            (iso),
        .slot_view      (slot_view),
        .slot_valid     (slot_valid),
        .slot_start     (slot_start),
        .slot_length    (slot_length),
        .slot_config    (slot_config),
        .slot_group     (slot_group),
        .slot_last      (slot_last),
        .s1_more        (s1_more),
        .s1_remain      (s1_remain),
        .s1_end         (s1_end)
    );

    // tiles, S2 to S5
    dec_tile u_tile_0 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0]),
        .win_bytes   (slot_view[0]),
        .slot_valid  (slot_valid[0]),
        .slot_start  (slot_start[0]),
        .slot_len    (slot_length[0]),
        .slot_cfg    (slot_config[0]),
        .slot_group  (slot_group[0]),
        .slot_last   (slot_last[0]),
        .ctl_advance (advance),
        .rec_valid   (rec_valid[0]),
        .rec_data    (rec_data[0])
    );

    dec_tile u_tile_1 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4]),
        .win_bytes   (slot_view[1]),
        .slot_valid  (slot_valid[1]),
        .slot_start  (slot_start[1]),
        .slot_len    (slot_length[1]),
        .slot_cfg    (slot_config[1]),
        .slot_group  (slot_group[1]),
        .slot_last   (slot_last[1]),
        .ctl_advance (advance),
        .rec_valid   (rec_valid[1]),
        .rec_data    (rec_data[1])
    );

    dec_tile u_tile_2 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8]),
        .win_bytes   (slot_view[2]),
        .slot_valid  (slot_valid[2]),
        .slot_start  (slot_start[2]),
        .slot_len    (slot_length[2]),
        .slot_cfg    (slot_config[2]),
        .slot_group  (slot_group[2]),
        .slot_last   (slot_last[2]),
        .ctl_advance (advance),
        .rec_valid   (rec_valid[2]),
        .rec_data    (rec_data[2])
    );

    dec_tile u_tile_3 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12]),
        .win_bytes   (slot_view[3]),
        .slot_valid  (slot_valid[3]),
        .slot_start  (slot_start[3]),
        .slot_len    (slot_length[3]),
        .slot_cfg    (slot_config[3]),
        .slot_group  (slot_group[3]),
        .slot_last   (slot_last[3]),
        .ctl_advance (advance),
        .rec_valid   (rec_valid[3]),
        .rec_data    (rec_data[3])
    );

    dec_tile u_tile_4 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .scan_in     (scan_in[19:16]),
        .scan_out    (scan_out[19:16]),
        .win_bytes   (slot_view[4]),
        .slot_valid  (slot_valid[4]),
        .slot_start  (slot_start[4]),
        .slot_len    (slot_length[4]),
        .slot_cfg    (slot_config[4]),
        .slot_group  (slot_group[4]),
        .slot_last   (slot_last[4]),
        .ctl_advance (advance),
        .rec_valid   (rec_valid[4]),
        .rec_data    (rec_data[4])
    );

    dec_tile u_tile_5 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .scan_in     (scan_in[23:20]),
        .scan_out    (scan_out[23:20]),
        .win_bytes   (slot_view[5]),
        .slot_valid  (slot_valid[5]),
        .slot_start  (slot_start[5]),
        .slot_len    (slot_length[5]),
        .slot_cfg    (slot_config[5]),
        .slot_group  (slot_group[5]),
        .slot_last   (slot_last[5]),
        .ctl_advance (advance),
        .rec_valid   (rec_valid[5]),
        .rec_data    (rec_data[5])
    );

    dec_tile u_tile_6 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .scan_in     (scan_in[27:24]),
        .scan_out    (scan_out[27:24]),
        .win_bytes   (slot_view[6]),
        .slot_valid  (slot_valid[6]),
        .slot_start  (slot_start[6]),
        .slot_len    (slot_length[6]),
        .slot_cfg    (slot_config[6]),
        .slot_group  (slot_group[6]),
        .slot_last   (slot_last[6]),
        .ctl_advance (advance),
        .rec_valid   (rec_valid[6]),
        .rec_data    (rec_data[6])
    );

    dec_tile u_tile_7 (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .scan_in     (scan_in[31:28]),
        .scan_out    (scan_out[31:28]),
        .win_bytes   (slot_view[7]),
        .slot_valid  (slot_valid[7]),
        .slot_start  (slot_start[7]),
        .slot_len    (slot_length[7]),
        .slot_cfg    (slot_config[7]),
        .slot_group  (slot_group[7]),
        .slot_last   (slot_last[7]),
        .ctl_advance (advance),
        .rec_valid   (rec_valid[7]),
        .rec_data    (rec_data[7])
    );

    // output stages, S6
    dec_out_stage u_out_0 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .advance        (advance),
        .rec_valid      (rec_valid[0]),
        .rec_data       (rec_data[0]),
        .uop_valid      (uop_valid[0]),
        .uop_record     (uop_record[159:0]),
        .uop_ready      (uop_ready[0]),
        .skid_full_next (skid_full_next[0])
    );

    dec_out_stage u_out_1 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .advance        (advance),
        .rec_valid      (rec_valid[1]),
        .rec_data       (rec_data[1]),
        .uop_valid      (uop_valid[1]),
        .uop_record     (uop_record[319:160]),
        .uop_ready      (uop_ready[1]),
        .skid_full_next (skid_full_next[1])
    );

    dec_out_stage u_out_2 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .advance        (advance),
        .rec_valid      (rec_valid[2]),
        .rec_data       (rec_data[2]),
        .uop_valid      (uop_valid[2]),
        .uop_record     (uop_record[479:320]),
        .uop_ready      (uop_ready[2]),
        .skid_full_next (skid_full_next[2])
    );

    dec_out_stage u_out_3 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .advance        (advance),
        .rec_valid      (rec_valid[3]),
        .rec_data       (rec_data[3]),
        .uop_valid      (uop_valid[3]),
        .uop_record     (uop_record[639:480]),
        .uop_ready      (uop_ready[3]),
        .skid_full_next (skid_full_next[3])
    );

    dec_out_stage u_out_4 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .advance        (advance),
        .rec_valid      (rec_valid[4]),
        .rec_data       (rec_data[4]),
        .uop_valid      (uop_valid[4]),
        .uop_record     (uop_record[799:640]),
        .uop_ready      (uop_ready[4]),
        .skid_full_next (skid_full_next[4])
    );

    dec_out_stage u_out_5 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .advance        (advance),
        .rec_valid      (rec_valid[5]),
        .rec_data       (rec_data[5]),
        .uop_valid      (uop_valid[5]),
        .uop_record     (uop_record[959:800]),
        .uop_ready      (uop_ready[5]),
        .skid_full_next (skid_full_next[5])
    );

    dec_out_stage u_out_6 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .advance        (advance),
        .rec_valid      (rec_valid[6]),
        .rec_data       (rec_data[6]),
        .uop_valid      (uop_valid[6]),
        .uop_record     (uop_record[1119:960]),
        .uop_ready      (uop_ready[6]),
        .skid_full_next (skid_full_next[6])
    );

    dec_out_stage u_out_7 (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n_q        (rst_n_q),
        .advance        (advance),
        .rec_valid      (rec_valid[7]),
        .rec_data       (rec_data[7]),
        .uop_valid      (uop_valid[7]),
        .uop_record     (uop_record[1279:1120]),
        .uop_ready      (uop_ready[7]),
        .skid_full_next (skid_full_next[7])
    );

    // the top's own chains are stitched after placement
    assign scan_out[55:32] = '0;

endmodule
