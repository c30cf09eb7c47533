module dec_broadcast
    import dec_pkg::*;
(
    input  logic                          clk,
    input  logic                          scan_en,
    input  logic                          rst_n_q,
    input  logic                          advance,

    // window leaving S0
    input  logic                          s0_take,
    input  logic [8*WINDOW_BYTES-1:0]     s0_bytes,
    input  logic [WINDOW_BYTES-1:0]       s0_end,
    input  logic [2:0]                    config_current,

    // next group
    input  logic                          pass_active,
    input  logic [SLOTS-1:0]              group_valid,
    input  logic [SLOTS-1:0][6:0]         group_start,
    input  logic [SLOTS-1:0][3:0]         group_length,
    input  logic [SLOTS-1:0]              group_last,
    input  logic [WINDOW_BYTES-1:0]       remain_next,
    input  logic                          more_next,

    // S1 to the tiles
    output logic [8*VIEW_BYTES-1:0]       view,
    output logic [SLOTS-1:0]              iso,
    output logic [SLOTS-1:0][8*VIEW_BYTES-1:0] slot_view,
    output logic [SLOTS-1:0]              slot_valid,
    output logic [SLOTS-1:0][6:0]         slot_start,
    output logic [SLOTS-1:0][3:0]         slot_length,
    output logic [SLOTS-1:0][2:0]         slot_config,
    output logic [SLOTS-1:0]              slot_group,
    output logic [SLOTS-1:0]              slot_last,

    // S1 to slot assignment
    output logic                          s1_more,
    output logic [WINDOW_BYTES-1:0]       s1_remain,
    output logic [WINDOW_BYTES-1:0]       s1_end
);

    // slots 5 to 7 are isolated
    localparam int FIRST_ISOLATED = 5;

    // window view
    // The view keeps the last 14 bytes of the window it replaces, which are bytes 64 to 77 of the old view.
    logic view_clk;
    logic view_clk_enable;
    logic [8*VIEW_BYTES-1:0] view_q;
    logic [WINDOW_BYTES-1:0] end_q;

    assign view_clk_enable = s0_take | ~rst_n_q;

    dec_clock_gate u_view_gate (
        .clk         (clk),
        .enable      (view_clk_enable),
        .test_enable (scan_en),
        .gated_clk   (view_clk)
    );

    always_ff @(posedge view_clk) begin
        view_q <= {s0_bytes, view_q[8*VIEW_BYTES-1:8*WINDOW_BYTES]};
        end_q <= s0_end;
    end

    // slot fields
    // A slot's fields load only with a valid instruction, so that an empty slot's pins stay still. Every slot
    // valid in a further pass was also valid in the window's first pass, so the configuration loads only
    // with a new window.
    logic field_clk;
    logic field_clk_enable;
    logic [SLOTS-1:0]        field_load;
    logic [SLOTS-1:0][6:0]   start_q;
    logic [SLOTS-1:0][3:0]   length_q;
    logic [SLOTS-1:0][2:0]   config_q;
    logic [SLOTS-1:0]        last_q;
    logic [SLOTS-1:0]        group_q;
    logic [WINDOW_BYTES-1:0] remain_q;
    logic                    parity_q;

    assign field_clk_enable = (advance & pass_active) | ~rst_n_q;
    assign field_load = group_valid & {SLOTS{rst_n_q}};

    dec_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (field_clk_enable),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
        remain_q <= remain_next;
        for (int k = 0; k < SLOTS; k++) begin
            if (field_load[k]) begin
                start_q[k] <= group_start[k];
                length_q[k] <= group_length[k];
                last_q[k] <= group_last[k];
                group_q[k] <= parity_q;
            end
        end
    end

    always_ff @(posedge view_clk) begin
        for (int k = 0; k < SLOTS; k++) begin
            if (field_load[k]) begin
                config_q[k] <= config_current;
            end
        end
    end

    // group valids and pass state
    logic [SLOTS-1:0] valid_q;
    logic             more_q;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            valid_q <= '0;
            more_q <= 1'b0;
            parity_q <= 1'b0;
        end else if (advance) begin
            valid_q <= group_valid;
            more_q <= more_next;
            parity_q <= parity_q ^ group_valid[0];
        end
    end

    // view isolation
    // An isolated slot's view is held at zero from a new window that leaves the slot empty until the slot takes
    // an instruction. An empty slot in a further pass keeps the view, which does not change then.
    logic [SLOTS-1:FIRST_ISOLATED] iso_q;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            iso_q <= '1;
        end else if (advance) begin
            iso_q <= ~group_valid[SLOTS-1:FIRST_ISOLATED] & (iso_q | {SLOTS-FIRST_ISOLATED{s0_take}});
        end
    end

    assign iso = {iso_q, {FIRST_ISOLATED{1'b0}}};

    always_comb begin
        for (int k = 0; k < SLOTS; k++) begin
            slot_view[k] = view_q & {8*VIEW_BYTES{~iso[k]}};
        end
    end

    assign view = view_q;
    assign slot_valid = valid_q;
    assign slot_start = start_q;
    assign slot_length = length_q;
    assign slot_config = config_q;
    assign slot_group = group_q;
    assign slot_last = last_q;
    assign s1_more = more_q;
    assign s1_remain = remain_q;
    assign s1_end = end_q;

endmodule
