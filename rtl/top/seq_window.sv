module seq_window (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [15:0]        time_us,

    input  logic [15:0]        timeout_us,
    input  logic [15:0]        group_enable,
    input  logic               enable_write,

    input  logic [3:0]         arr_valid,
    input  logic [3:0][7:0]    arr_page,
    input  logic [3:0][11:0]   arr_sid,
    input  logic [3:0][3:0]    arr_group,

    output logic [1:0]         win_enable,
    output logic               win_write,
    output logic [9:0]         win_addr,
    output logic [15:0]        win_wdata,
    input  logic [1:0][15:0]   win_rdata,

    output logic [15:0]        head_ready,
    output logic [15:0][1:0]   head_lane,
    output logic [15:0][7:0]   head_page,
    output logic [15:0]        loss_ready,
    output logic               clear_block,
    input  logic [15:0]        step_grant,

    output logic               reserve_valid,
    output logic [1:0]         reserve_lane,
    output logic               discard_valid,
    output logic [7:0]         discard_page,
    input  logic               reserve_free,

    output logic               bypass_req,
    output logic [3:0]         bypass_group,
    output logic [1:0]         bypass_lane,
    output logic [7:0]         bypass_page,
    input  logic               bypass_grant,

    output logic               scrub_req,
    output logic               scrub_close,
    output logic [3:0]         scrub_group,
    output logic [1:0]         scrub_lane,
    output logic [7:0]         scrub_page,
    input  logic               scrub_grant,

    output logic [15:0][11:0]  e_sid,
    output logic [15:0]        enabled,
    output logic [15:0]        waiting,
    output logic [15:0]        scrubbing,
    output logic [15:0]        e_set,
    output logic [15:0]        ev_delivered,
    output logic [15:0]        ev_lost,
    output logic [15:0]        ev_duplicate,
    output logic [15:0]        ev_late,
    output logic [15:0]        ev_beyond,
    output logic [15:0]        ev_disabled
);

    localparam logic [1:0] HEAD_EMPTY   = 2'd0;
    localparam logic [1:0] HEAD_UNKNOWN = 2'd1;
    localparam logic [1:0] HEAD_FETCH   = 2'd2;
    localparam logic [1:0] HEAD_READY   = 2'd3;

    localparam logic [1:0] REF_NONE   = 2'd0;
    localparam logic [1:0] REF_SEARCH = 2'd1;
    localparam logic [1:0] REF_VALID  = 2'd2;

    localparam logic [1:0] READ_HEAD  = 2'd0;
    localparam logic [1:0] READ_REF   = 2'd1;
    localparam logic [1:0] READ_SCRUB = 2'd2;

    localparam logic [2:0] SCRUB_IDLE    = 3'd0;
    localparam logic [2:0] SCRUB_CLOSE   = 3'd1;
    localparam logic [2:0] SCRUB_FIND    = 3'd2;
    localparam logic [2:0] SCRUB_READ    = 3'd3;
    localparam logic [2:0] SCRUB_DISCARD = 3'd4;

    localparam logic [16:0] UNIT_END = 17'd63;

    function automatic logic [15:0] lowest(input logic [15:0] request);
        logic [15:0] pick;
        logic        seen;
        pick = '0;
        seen = 1'b0;
        for (int i = 0; i < 16; i++) begin
            pick[i] = request[i] & ~seen;
            seen = seen | request[i];
        end
        return pick;
    endfunction

    function automatic logic [15:0] round_robin(input logic [15:0] request, input logic [3:0] pointer);
        logic [15:0] upper;
        upper = request & (16'hFFFF << pointer);
        return (|upper) ? lowest(upper) : lowest(request);
    endfunction

    function automatic logic [3:0] encode(input logic [15:0] onehot);
        logic [3:0] index;
        index = '0;
        for (int i = 0; i < 16; i++) begin
            index = index | ({4{onehot[i]}} & 4'(i));
        end
        return index;
    endfunction

    function automatic logic [3:0] first_bit(input logic [15:0] bits);
        return encode(lowest(bits));
    endfunction

    function automatic logic [2:0] first_block(input logic [7:0] blocks);
        return 3'(encode(lowest({8'd0, blocks})));
    endfunction

    // group state
    logic [15:0]             group_on;
    logic [15:0]             group_scrub;
    logic [15:0]             expected_set;
    logic [15:0][11:0]       expected;
    logic [15:0][6:0]        head_slot;
    logic [15:0][127:0]      slot_valid;
    logic [15:0]             any_stored;
    logic [15:0][1:0]        head_state;
    logic [15:0][1:0]        cache_lane;
    logic [15:0][7:0]        cache_page;
    logic [15:0]             beyond_valid;
    logic [15:0][11:0]       beyond_sid;
    logic [15:0][15:0]       beyond_time;
    logic [15:0][1:0]        ref_state;
    logic [15:0]             ref_beyond;
    logic [15:0][6:0]        ref_slot;
    logic [15:0][15:0]       ref_time;
    logic [15:0]             expired;

    // arrival capture at the partition ports
    logic [3:0]       capture_valid;
    logic [3:0][7:0]  capture_page;
    logic [3:0][11:0] capture_sid;
    logic [3:0][3:0]  capture_group;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= '0;
        end else begin
            capture_valid <= arr_valid;
        end
    end

    always_ff @(posedge clk) begin
        capture_page  <= arr_page;
        capture_sid   <= arr_sid;
        capture_group <= arr_group;
    end

    // arrivals not taken at once wait in a held register per lane
    logic [3:0]       held_valid;
    logic [3:0][7:0]  held_page;
    logic [3:0][11:0] held_sid;
    logic [3:0][3:0]  held_group;
    logic [3:0]       offer;
    logic [3:0][7:0]  offer_page;
    logic [3:0][11:0] offer_sid;
    logic [3:0][3:0]  offer_group;
    logic [1:0]       arrival_pointer;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            offer[l]       = held_valid[l] | capture_valid[l];
            offer_page[l]  = held_valid[l] ? held_page[l] : capture_page[l];
            offer_sid[l]   = held_valid[l] ? held_sid[l] : capture_sid[l];
            offer_group[l] = held_valid[l] ? held_group[l] : capture_group[l];
        end
    end

    logic        arrival_found;
    logic [1:0]  arrival_lane;
    logic [3:0]  arrival_group;
    logic [11:0] arrival_sid;
    logic [7:0]  arrival_page;

    always_comb begin
        arrival_found = 1'b0;
        arrival_lane  = arrival_pointer;
        for (int k = 3; k >= 0; k--) begin
            if (offer[2'(arrival_pointer + 2'(k))]) begin
                arrival_found = 1'b1;
                arrival_lane  = arrival_pointer + 2'(k);
            end
        end
        arrival_group = offer_group[arrival_lane];
        arrival_sid   = offer_sid[arrival_lane];
        arrival_page  = offer_page[arrival_lane];
    end

    // check stage, window compare then group update
    logic        check_valid;
    logic        check_first;
    logic        check_second;
    logic [3:0]  check_group;
    logic [11:0] check_sid;
    logic [7:0]  check_page;
    logic [1:0]  check_lane;
    logic        outcome_first;
    logic        outcome_store;
    logic        step_delivered;
    logic        step_passed;
    logic        search_take;

    // bypass check for the picked arrival
    // a bypass is held off while the update stage loads a first SID, because
    // both write their SID through one shared input
    logic [3:0] ag;

    assign ag = arrival_group;

    always_comb begin
        bypass_req = arrival_found && group_on[ag]
                  && (!expected_set[ag] || (arrival_sid == expected[ag] && head_state[ag] == HEAD_EMPTY))
                  && !(check_valid && (check_group == ag || check_lane == arrival_lane))
                  && !(check_second && outcome_first);
    end

    assign bypass_group = ag;
    assign bypass_lane  = arrival_lane;
    assign bypass_page  = arrival_page;

    logic arrival_taken;
    logic check_load;

    assign check_load    = arrival_found && !bypass_grant && !check_valid && !search_take && !step_delivered;
    assign arrival_taken = arrival_found && (bypass_grant || (!check_valid && !search_take && !step_delivered));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid      <= '0;
            arrival_pointer <= '0;
        end else begin
            for (int l = 0; l < 4; l++) begin
                if (arrival_taken && arrival_lane == 2'(l)) begin
                    held_valid[l] <= held_valid[l] & capture_valid[l];
                end else begin
                    held_valid[l] <= held_valid[l] | capture_valid[l];
                end
            end
            if (arrival_taken) begin
                arrival_pointer <= arrival_lane + 2'd1;
            end
        end
    end

    for (genvar l = 0; l < 4; l++) begin : g_held
        logic held_clk;
        logic held_load;

        // The held copy loads on every valid capture. When the capture is
        // taken straight away held_valid stays low and the copy is never
        // read, and the gate's enable no longer waits for the arbitration.
        assign held_load = capture_valid[l];

        clock_gate u_held_gate (
            .clk         (clk),
            .enable      (held_load),
            .test_enable (scan_en),
            .gated_clk   (held_clk)
        );

        logic [7:0]  page_q;
        logic [11:0] sid_q;
        logic [3:0]  group_q;

        always_ff @(posedge held_clk) begin
            page_q  <= capture_page[l];
            sid_q   <= capture_sid[l];
            group_q <= capture_group[l];
        end

        assign held_page[l]  = page_q;
        assign held_sid[l]   = sid_q;
        assign held_group[l] = group_q;
    end

    // shared slot word, its group chosen a cycle ahead so that the select is a
    // register. a held or new compare goes first, then a head evaluation, the
    // second search cycle, a first search cycle and else the timer scan's
    // group. a second search cycle that loses the word is dropped and the
    // search starts again, so a head evaluation never waits for a search.
    localparam logic [1:0] WORD_SCAN     = 2'd0;
    localparam logic [1:0] WORD_CHECK    = 2'd1;
    localparam logic [1:0] WORD_EVALUATE = 2'd2;
    localparam logic [1:0] WORD_SEARCH   = 2'd3;

    logic        evaluate_now;
    logic [3:0]  evaluate_group;
    logic [3:0]  evaluate_pointer;
    logic        evaluate_turn;
    logic [6:0]  evaluate_slot;
    logic [15:0] evaluate_request;
    logic [15:0] evaluate_pick;
    logic        evaluate_valid_next;
    logic [3:0]  evaluate_group_next;
    logic [3:0]  evaluate_pointer_next;
    logic        evaluate_turn_next;
    logic        step_any;
    logic [3:0]  step_group;

    logic        search_valid;
    logic        search_scrub;
    logic [3:0]  search_group;
    logic [6:0]  search_start;
    logic        search_valid_next;
    logic        search_scrub_next;
    logic [3:0]  search_group_next;
    logic [6:0]  search_start_next;
    logic        search_second;
    logic        search_now;
    logic        search_found;
    logic [6:0]  search_slot;

    logic        store_now;
    logic [3:0]  scan_group;
    logic        step_valid;
    logic [3:0]  step_group_q;
    logic        step_cell_q;
    logic [6:0]  step_slot;
    logic        scrub_clear;
    logic [11:0] step_expected;
    logic [11:0] step_next_sid;
    logic        clear_now;
    logic [3:0]  clear_group;
    logic [6:0]  clear_slot;
    logic        check_redo;
    logic        check_again;
    logic        reference_reading;

    logic [1:0]   word_user;
    logic [3:0]   word_group;
    logic [1:0]   word_user_next;
    logic [3:0]   word_group_next;
    logic [127:0] word;
    logic [6:0]   bit_slot;
    logic         word_bit;
    logic [7:0]   block_any;
    logic         word_any;
    logic [3:0]   cg;

    assign cg = check_group;

    always_comb begin
        if (check_redo) begin
            word_user_next  = WORD_CHECK;
            word_group_next = cg;
        end else if (check_load) begin
            word_user_next  = WORD_CHECK;
            word_group_next = arrival_group;
        end else if (evaluate_valid_next && !(check_second && outcome_store)) begin
            word_user_next  = WORD_EVALUATE;
            word_group_next = evaluate_group_next;
        end else if (search_take) begin
            word_user_next  = WORD_SEARCH;
            word_group_next = search_group;
        end else if (search_valid_next) begin
            word_user_next  = WORD_SEARCH;
            word_group_next = search_group_next;
        end else begin
            word_user_next  = WORD_SCAN;
            word_group_next = scan_group + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_user  <= WORD_SCAN;
            word_group <= '0;
        end else begin
            word_user  <= word_user_next;
            word_group <= word_group_next;
        end
    end

    always_comb begin
        word     = slot_valid[word_group];
        bit_slot = check_first ? check_sid[6:0] : evaluate_slot;
        word_bit = word[bit_slot];
        for (int b = 0; b < 8; b++) begin
            block_any[b] = |word[b*16 +: 16];
        end
        word_any = |block_any;
    end

    // window compare
    // a slot whose clear is written in this cycle reads as empty
    logic        compare_bit;
    logic [11:0] compare_offset;
    logic [11:0] compare_beyond;
    logic        compare_ahead;
    logic        compare_stepped;
    logic [11:0] compare_expected;
    logic        compare_waiting;

    logic        outcome_head;
    logic        outcome_duplicate;
    logic        outcome_beyond;
    logic        outcome_beyond_sid;
    logic        outcome_beyond_time;
    logic        outcome_late;
    logic        outcome_disabled;

    logic        compare_store;
    logic        compare_head;
    logic        compare_duplicate;
    logic        compare_beyond_sid;
    logic        compare_beyond_time;
    logic        compare_beyond_hit;
    logic        compare_late;
    logic        compare_disabled;

    always_comb begin
        compare_bit         = word_bit
                           && !(clear_now && clear_group == cg && clear_slot == check_sid[6:0]);
        compare_stepped     = step_valid && step_group_q == cg;
        compare_expected    = compare_stepped ? step_next_sid : expected[cg];
        compare_waiting     = beyond_valid[cg] && !(compare_stepped && step_passed);
        compare_offset      = check_sid - compare_expected;
        compare_beyond      = check_sid - beyond_sid[cg];
        compare_ahead       = compare_beyond != '0 && !compare_beyond[11];
        compare_store       = 1'b0;
        compare_head        = 1'b0;
        compare_duplicate   = 1'b0;
        compare_beyond_hit  = 1'b0;
        compare_beyond_sid  = 1'b0;
        compare_beyond_time = 1'b0;
        compare_late        = 1'b0;
        compare_disabled    = 1'b0;
        if (!group_on[cg]) begin
            compare_disabled = 1'b1;
        end else if (!expected_set[cg]) begin
            compare_store = 1'b1;
            compare_head  = 1'b1;
        end else if (compare_offset[11:7] == '0) begin
            if (compare_bit) begin
                compare_duplicate = 1'b1;
            end else begin
                compare_store = 1'b1;
                compare_head  = compare_offset[6:0] == '0;
            end
        end else if (!compare_offset[11]) begin
            compare_beyond_hit  = 1'b1;
            compare_beyond_sid  = !compare_waiting || compare_ahead;
            compare_beyond_time = !compare_waiting;
        end else begin
            compare_late = 1'b1;
        end
    end

    logic outcome_clk;

    clock_gate u_outcome_gate (
        .clk         (clk),
        .enable      (check_first),
        .test_enable (scan_en),
        .gated_clk   (outcome_clk)
    );

    always_ff @(posedge outcome_clk) begin
        outcome_store       <= compare_store;
        outcome_head        <= compare_head;
        outcome_first       <= !expected_set[cg];
        outcome_duplicate   <= compare_duplicate;
        outcome_beyond      <= compare_beyond_hit;
        outcome_beyond_sid  <= compare_beyond_sid;
        outcome_beyond_time <= compare_beyond_time;
        outcome_late        <= compare_late;
        outcome_disabled    <= compare_disabled;
    end

    // group update and discard, from the registered outcome
    logic check_done;
    logic check_apply;
    logic check_update;

    // a compare takes a step of its group that is not yet written from the
    // step's shared read, and is done again when its group steps during it,
    // from then on with the group held back. a set waits while a clear is written or for one head evaluation.
    // only a cell that will be discarded keeps its lane free of other commands.
    always_comb begin
        check_redo    = check_second && step_valid && step_group_q == cg;
        check_apply   = check_second && !check_redo
                     && !(outcome_store && (clear_now || word_user == WORD_EVALUATE));
        store_now     = check_apply && outcome_store;
        check_update  = check_apply && group_on[cg];
        discard_valid = check_valid && !check_first && !check_redo && !outcome_store && reserve_free;
        check_done    = store_now || discard_valid;
    end

    assign reserve_valid = check_valid && !check_first && !outcome_store;
    assign reserve_lane  = check_lane;
    assign discard_page  = check_page;
    assign clear_block   = 1'b0;

    logic check_clk;

    clock_gate u_check_gate (
        .clk         (clk),
        .enable      (check_load),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    always_ff @(posedge check_clk) begin
        check_group <= arrival_group;
        check_sid   <= arrival_sid;
        check_page  <= arrival_page;
        check_lane  <= arrival_lane;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid  <= 1'b0;
            check_first  <= 1'b0;
            check_second <= 1'b0;
            check_again  <= 1'b0;
        end else if (check_load) begin
            check_valid  <= 1'b1;
            check_first  <= 1'b1;
            check_second <= 1'b0;
            check_again  <= 1'b0;
        end else if (check_done) begin
            check_valid  <= 1'b0;
            check_first  <= 1'b0;
            check_second <= 1'b0;
        end else if (check_redo) begin
            check_first  <= 1'b1;
            check_second <= 1'b0;
            check_again  <= 1'b1;
        end else begin
            check_first  <= 1'b0;
            check_second <= check_first || (check_second && outcome_store);
        end
    end

    // head evaluation; the group evaluated next is picked a cycle ahead: the
    // group that a step has just moved on, or one of the others in turn
    logic evaluate_bit;

    always_comb begin
        step_any      = |step_grant;
        step_group    = encode(step_grant);
        evaluate_now  = word_user == WORD_EVALUATE;
        evaluate_slot = (step_valid && step_group_q == evaluate_group) ? step_slot + 7'd1
                                                                       : head_slot[evaluate_group];
        evaluate_bit  = word_bit;
        for (int g = 0; g < 16; g++) begin
            evaluate_request[g] = head_state[g] == HEAD_UNKNOWN
                               && !(evaluate_now && evaluate_group == 4'(g));
        end
        evaluate_pick         = round_robin(evaluate_request, evaluate_pointer);
        evaluate_pointer_next = evaluate_pointer;
        if (step_any && !(evaluate_turn && (|evaluate_request))) begin
            evaluate_valid_next = 1'b1;
            evaluate_group_next = step_group;
            evaluate_turn_next  = |evaluate_request;
        end else begin
            evaluate_valid_next = |evaluate_request;
            evaluate_group_next = encode(evaluate_pick);
            evaluate_turn_next  = 1'b0;
            if (|evaluate_request) begin
                evaluate_pointer_next = encode(evaluate_pick) + 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evaluate_group   <= '0;
            evaluate_pointer <= '0;
            evaluate_turn    <= 1'b0;
        end else begin
            evaluate_group   <= evaluate_group_next;
            evaluate_pointer <= evaluate_pointer_next;
            evaluate_turn    <= evaluate_turn_next;
        end
    end

    // search for the nearest stored cell after the head, or any cell of a
    // scrub, in two cycles of the word. the first finds the 16-slot blocks
    // that hold a cell, the second the lowest cell of the block picked.
    logic [15:0] search_request;
    logic [15:0] search_pick;
    logic [3:0]  search_pointer;
    logic [3:0]  search_next;
    logic        search_ok;
    logic [2:0]  scrub_state;
    logic [3:0]  scrub_group_q;
    logic [6:0]  scrub_slot;
    logic [1:0]  scrub_lane_q;
    logic [7:0]  scrub_page_q;

    logic [15:0] start_mask;
    logic [7:0]  found_any;
    logic        found_start;
    logic [7:0]  found_above;
    logic [2:0]  found_block;
    logic [2:0]  block_select;
    logic [15:0] block_word;

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            search_request[g] = group_on[g] && expected_set[g] && head_state[g] == HEAD_EMPTY
                             && any_stored[g] && ref_state[g] == REF_NONE;
        end
        search_pick = round_robin(search_request, search_pointer);
        search_next = encode(search_pick);

        if (search_scrub) begin
            search_ok = scrub_state == SCRUB_FIND;
        end else begin
            search_ok = search_request[search_group];
        end
        search_take = word_user == WORD_SEARCH && !search_second && search_ok
                   && !(clear_now && clear_group == search_group) && !reference_reading;
        search_now  = search_second && search_ok && word_user == WORD_SEARCH && !store_now;

        for (int b = 0; b < 8; b++) begin
            found_above[b] = found_any[b] && 3'(b) > search_start[6:4];
        end
        found_block  = (|found_above) ? first_block(found_above) : first_block(found_any);
        block_select = (search_take || found_start) ? search_start[6:4] : found_block;
        start_mask   = (search_take || found_start) ? 16'hFFFF << search_start[3:0] : 16'hFFFF;
        block_word   = word[block_select*16 +: 16] & start_mask;
        search_found = |found_any;
        search_slot  = {block_select, first_bit(block_word)};
    end

    logic search_clk;

    clock_gate u_search_gate (
        .clk         (clk),
        .enable      (search_take),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    always_ff @(posedge search_clk) begin
        found_any   <= block_any;
        found_start <= |block_word;
    end

    // the candidate is held while its second cycle runs
    always_comb begin
        search_valid_next = search_valid;
        search_scrub_next = search_scrub;
        search_group_next = search_group;
        search_start_next = search_start;
        if (search_take) begin
            search_valid_next = 1'b1;
        end else if (scrub_state == SCRUB_FIND) begin
            search_valid_next = 1'b1;
            search_scrub_next = 1'b1;
            search_group_next = scrub_group_q;
            search_start_next = '0;
        end else begin
            search_valid_next = |search_request;
            search_scrub_next = 1'b0;
            search_group_next = search_next;
            search_start_next = head_slot[search_next] + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_valid   <= 1'b0;
            search_second  <= 1'b0;
            search_scrub   <= 1'b0;
            search_group   <= '0;
            search_start   <= '0;
            search_pointer <= '0;
        end else begin
            search_second <= search_take;
            search_valid  <= search_valid_next;
            search_scrub  <= search_scrub_next;
            search_group  <= search_group_next;
            search_start  <= search_start_next;
            if (search_now && !search_scrub) begin
                search_pointer <= search_group + 4'd1;
            end
        end
    end

    // window RAM requests, at most one per cycle
    logic        request_valid;
    logic        request_write;
    logic        request_bank;
    logic [9:0]  request_addr;
    logic [15:0] request_wdata;
    logic [1:0]  request_kind;
    logic [3:0]  request_group;
    logic [6:0]  request_slot;

    always_comb begin
        request_valid = 1'b0;
        request_write = 1'b0;
        request_bank  = 1'b0;
        request_addr  = '0;
        request_wdata = '0;
        request_kind  = READ_HEAD;
        request_group = '0;
        request_slot  = '0;
        if (store_now) begin
            request_valid = 1'b1;
            request_write = 1'b1;
            request_bank  = check_sid[0];
            request_addr  = {cg, check_sid[6:1]};
            request_wdata = {check_lane, check_page, time_us[11:6]};
        end else if (evaluate_now && evaluate_bit && head_state[evaluate_group] == HEAD_UNKNOWN) begin
            request_valid = 1'b1;
            request_bank  = evaluate_slot[0];
            request_addr  = {evaluate_group, evaluate_slot[6:1]};
            request_kind  = READ_HEAD;
            request_group = evaluate_group;
            request_slot  = evaluate_slot;
        end else if (search_now && search_found) begin
            request_valid = 1'b1;
            request_bank  = search_slot[0];
            request_addr  = {search_group, search_slot[6:1]};
            request_kind  = search_scrub ? READ_SCRUB : READ_REF;
            request_group = search_group;
            request_slot  = search_slot;
        end
    end

    // request flops drive the macro pins; tags follow the read to its data
    logic        ram_valid;
    logic        ram_write;
    logic        ram_bank;
    logic [9:0]  ram_addr;
    logic [15:0] ram_wdata;
    logic [1:0]  ram_kind;
    logic [3:0]  ram_group;
    logic [6:0]  ram_slot;
    logic [1:0]  read_valid;
    logic [1:0]  read_bank;
    logic [1:0][1:0] read_kind;
    logic [1:0][3:0] read_group;
    logic [1:0][6:0] read_slot;
    logic [1:0][15:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_valid  <= 1'b0;
            ram_write  <= 1'b0;
            read_valid <= '0;
        end else begin
            ram_valid     <= request_valid;
            ram_write     <= request_write;
            read_valid[0] <= ram_valid && !ram_write;
            read_valid[1] <= read_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        ram_bank      <= request_bank;
        ram_addr      <= request_addr;
        ram_wdata     <= request_wdata;
        read_bank[0]  <= ram_bank;
        read_bank[1]  <= read_bank[0];
        read_kind[0]  <= ram_kind;
        read_group[0] <= ram_group;
        read_slot[0]  <= ram_slot;
        read_kind[1]  <= read_kind[0];
        read_group[1] <= read_group[0];
        read_slot[1]  <= read_slot[0];
    end

    // read tags are held beside the request flops
    logic tag_clk;

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (request_valid),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        ram_kind  <= request_kind;
        ram_group <= request_group;
        ram_slot  <= request_slot;
    end

    // a search waits while a reference read is in flight, so a stale return
    // never meets a newer search of its group
    assign reference_reading = (ram_valid && !ram_write && ram_kind == READ_REF)
                            || (read_valid[0] && read_kind[0] == READ_REF);

    assign win_enable[0] = ram_valid && !ram_bank;
    assign win_enable[1] = ram_valid && ram_bank;
    assign win_write     = ram_write;
    assign win_addr      = ram_addr;
    assign win_wdata     = ram_wdata;

    // macro outputs are registered beside each macro
    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic dout_clk;

        clock_gate u_dout_gate (
            .clk         (clk),
            .enable      (read_valid[0] && read_bank[0] == 1'(b)),
            .test_enable (scan_en),
            .gated_clk   (dout_clk)
        );

        logic [15:0] data_q;

        always_ff @(posedge dout_clk) begin
            data_q <= win_rdata[b];
        end

        assign read_data[b] = data_q;
    end

    logic        return_valid;
    logic [1:0]  return_kind;
    logic [3:0]  return_group;
    logic [15:0] return_data;
    logic [1:0]  return_lane;
    logic [7:0]  return_page;
    logic [5:0]  return_unit;
    logic [9:0]  return_age_units;
    logic [15:0] return_time;
    logic        return_head;
    logic        return_ref;
    logic        cache_check;

    // a head read that returns while the compare stage loads another group's
    // head loses the shared cache input and is evaluated again
    always_comb begin
        return_valid     = read_valid[1];
        return_kind      = read_kind[1];
        return_group     = read_group[1];
        return_data      = read_data[read_bank[1]];
        return_lane      = return_data[15:14];
        return_page      = return_data[13:6];
        return_unit      = return_data[5:0];
        return_age_units = {4'd0, time_us[11:6] - return_unit};
        return_time      = {time_us[15:6] - return_age_units, 6'd0};
        return_head      = return_valid && return_kind == READ_HEAD
                        && head_state[return_group] == HEAD_FETCH;
        return_ref       = return_valid && return_kind == READ_REF
                        && ref_state[return_group] == REF_SEARCH;
        cache_check      = check_update && outcome_store && outcome_head;
    end

    // scrub sequencer, one group at a time
    logic [15:0] scrub_pick;
    logic        scrub_finish;
    logic        scrub_discarded;

    assign scrub_pick      = lowest(group_scrub);
    assign scrub_finish    = search_now && search_scrub && !search_found;
    assign scrub_discarded = scrub_grant && scrub_state == SCRUB_DISCARD;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_state   <= SCRUB_IDLE;
            scrub_group_q <= '0;
        end else begin
            case (scrub_state)
                SCRUB_IDLE: begin
                    if (|group_scrub) begin
                        scrub_state   <= SCRUB_CLOSE;
                        scrub_group_q <= encode(scrub_pick);
                    end
                end
                SCRUB_CLOSE: begin
                    if (scrub_grant) begin
                        scrub_state <= SCRUB_FIND;
                    end
                end
                SCRUB_FIND: begin
                    if (scrub_finish) begin
                        scrub_state <= SCRUB_IDLE;
                    end else if (search_now && search_scrub) begin
                        scrub_state <= SCRUB_READ;
                    end
                end
                SCRUB_READ: begin
                    if (return_valid && return_kind == READ_SCRUB) begin
                        scrub_state <= SCRUB_DISCARD;
                    end
                end
                SCRUB_DISCARD: begin
                    if (scrub_grant) begin
                        scrub_state <= SCRUB_FIND;
                    end
                end
                default: begin
                    scrub_state <= SCRUB_IDLE;
                end
            endcase
        end
    end

    logic scrub_clk;

    clock_gate u_scrub_gate (
        .clk         (clk),
        .enable      ((search_now && search_scrub) || (return_valid && return_kind == READ_SCRUB)),
        .test_enable (scan_en),
        .gated_clk   (scrub_clk)
    );

    always_ff @(posedge scrub_clk) begin
        if (search_now && search_scrub) begin
            scrub_slot <= search_slot;
        end
        if (return_valid && return_kind == READ_SCRUB) begin
            scrub_lane_q <= return_lane;
            scrub_page_q <= return_page;
        end
    end

    assign scrub_req   = scrub_state == SCRUB_CLOSE || scrub_state == SCRUB_DISCARD;
    assign scrub_close = scrub_state == SCRUB_CLOSE;
    assign scrub_group = scrub_group_q;
    assign scrub_lane  = scrub_lane_q;
    assign scrub_page  = scrub_page_q;

    // a step is granted late in the cycle, so its group is registered. its
    // expected SID, beyond-window and reference updates and its slot clear are
    // done in the next cycle from one shared read of the group, while its head
    // is unknown and nothing else acts on it. a set waits for a clear.
    logic [15:0]  step_cell;
    logic [11:0]  step_beyond;
    logic [6:0]   step_reference;
    logic [6:0]   step_head;
    logic         write_valid;
    logic [3:0]   write_group;
    logic [6:0]   write_slot;
    logic [127:0] write_select;
    logic [15:0]  slot_write;

    always_comb begin
        step_head = '0;
        for (int g = 0; g < 16; g++) begin
            step_cell[g] = step_grant[g] && head_state[g] == HEAD_READY;
            step_head    = step_head | ({7{step_grant[g]}} & head_slot[g]);
        end
        step_delivered = |step_cell;
        step_expected  = expected[step_group_q];
        step_next_sid  = step_expected + 12'd1;
        step_beyond    = beyond_sid[step_group_q];
        step_reference = ref_slot[step_group_q];
        step_passed    = step_expected == step_beyond;

        clear_now    = (step_valid && step_cell_q) || scrub_clear;
        clear_group  = scrub_clear ? scrub_group_q : step_group_q;
        clear_slot   = scrub_clear ? scrub_slot : step_slot;
        write_valid  = store_now || clear_now;
        write_group  = store_now ? cg : clear_group;
        write_slot   = store_now ? check_sid[6:0] : clear_slot;
        write_select = 128'd1 << write_slot;
        for (int g = 0; g < 16; g++) begin
            slot_write[g] = write_valid && write_group == 4'(g);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid  <= 1'b0;
            scrub_clear <= 1'b0;
        end else begin
            step_valid  <= step_any;
            scrub_clear <= scrub_discarded;
        end
    end

    always_ff @(posedge clk) begin
        step_group_q <= step_group;
        step_slot    <= step_head;
        step_cell_q  <= |step_cell;
    end

    // slot valid bits, each group behind its own gate
    for (genvar g = 0; g < 16; g++) begin : g_slots
        logic slot_clk;

        // open during reset, so that the reset also acts in a simulation that
        // starts in reset
        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_write[g] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        logic [127:0] valid_q;

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_q <= '0;
            end else begin
                for (int i = 0; i < 128; i++) begin
                    valid_q[i] <= write_select[i] ? store_now : valid_q[i];
                end
            end
        end

        assign slot_valid[g] = valid_q;
    end

    // loss timer scan, one group per cycle
    // a beyond-window reference uses the group's beyond-window time, which is
    // held while it is the reference
    logic [3:0]  scan_hit_group;
    logic        scan_hit;
    logic [15:0] scan_time;
    logic [15:0] scan_age;
    logic [16:0] scan_limit;

    always_comb begin
        scan_time  = ref_beyond[scan_group] ? beyond_time[scan_group] : ref_time[scan_group];
        scan_age   = time_us - scan_time;
        scan_limit = {1'b0, timeout_us} + (ref_beyond[scan_group] ? 17'd0 : UNIT_END);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_group     <= '0;
            scan_hit       <= 1'b0;
            scan_hit_group <= '0;
        end else begin
            scan_group     <= scan_group + 4'd1;
            scan_hit       <= ref_state[scan_group] == REF_VALID && {1'b0, scan_age} >= scan_limit;
            scan_hit_group <= scan_group;
        end
    end

    // per-group next state
    logic [11:0]            arrival_next_sid;
    logic [15:0]            advance;
    logic [15:0]            group_on_next;
    logic [15:0]            group_scrub_next;
    logic [15:0]            expected_set_next;
    logic [15:0][11:0]      expected_next;
    logic [15:0]            expected_write;
    logic [15:0]            any_stored_next;
    logic [15:0][1:0]       head_state_next;
    logic [15:0]            cache_write;
    logic [1:0]             cache_lane_next;
    logic [7:0]             cache_page_next;
    logic [15:0]            beyond_valid_next;
    logic [15:0]            beyond_sid_write;
    logic [15:0]            beyond_time_write;
    logic [15:0][1:0]       ref_state_next;
    logic [15:0]            ref_write;
    logic [15:0]            ref_beyond_next;
    logic [15:0]            expired_next;
    logic [15:0]            delivered;
    logic [15:0]            lost;

    logic [11:0]            expected_load;
    logic [15:0]            expected_step;
    logic [15:0]            expected_take;
    logic                   bypass_passed;

    assign arrival_next_sid = arrival_sid + 12'd1;
    assign expected_load    = (check_second && outcome_first) ? check_sid : arrival_next_sid;
    assign bypass_passed    = beyond_valid[ag] && arrival_sid == beyond_sid[ag];
    assign cache_lane_next  = cache_check ? check_lane : return_lane;
    assign cache_page_next  = cache_check ? check_page : return_page;

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            logic bypass_here;
            logic update_here;
            logic step_here;

            bypass_here   = bypass_grant && ag == 4'(g);
            update_here   = check_update && cg == 4'(g);
            step_here     = step_valid && step_group_q == 4'(g);
            advance[g]    = bypass_here || step_grant[g];
            delivered[g]  = bypass_here || step_cell[g];
            lost[g]       = step_grant[g] && !step_cell[g];

            group_on_next[g]     = group_on[g];
            group_scrub_next[g]  = group_scrub[g];
            expected_set_next[g] = expected_set[g];
            expected_write[g]    = 1'b0;
            expected_step[g]     = 1'b0;
            expected_take[g]     = 1'b0;
            any_stored_next[g]   = any_stored[g];
            head_state_next[g]   = head_state[g];
            cache_write[g]       = 1'b0;
            beyond_valid_next[g] = beyond_valid[g];
            beyond_sid_write[g]  = 1'b0;
            beyond_time_write[g] = 1'b0;
            ref_state_next[g]    = ref_state[g];
            ref_write[g]         = 1'b0;
            ref_beyond_next[g]   = ref_beyond[g];
            expired_next[g]      = expired[g];

            // stored flag, refreshed whenever the shared word shows the group
            if (word_group == 4'(g)) begin
                any_stored_next[g] = word_any;
            end
            if (store_now && cg == 4'(g)) begin
                any_stored_next[g] = 1'b1;
            end

            // returns from the window RAM
            if (return_head && return_group == 4'(g)) begin
                if (cache_check) begin
                    head_state_next[g] = HEAD_UNKNOWN;
                end else begin
                    head_state_next[g] = HEAD_READY;
                    cache_write[g]     = 1'b1;
                end
            end
            if (return_ref && return_group == 4'(g)) begin
                ref_state_next[g]  = REF_VALID;
                ref_write[g]       = 1'b1;
                ref_beyond_next[g] = 1'b0;
                expired_next[g]    = 1'b0;
            end

            // head evaluation
            if (evaluate_now && evaluate_group == 4'(g) && head_state[g] == HEAD_UNKNOWN) begin
                head_state_next[g] = evaluate_bit ? HEAD_FETCH : HEAD_EMPTY;
            end

            // reference from the beyond-window cell when nothing is stored
            if (ref_state[g] == REF_NONE && group_on[g] && expected_set[g] && head_state[g] == HEAD_EMPTY
                    && !any_stored[g] && beyond_valid[g]) begin
                ref_state_next[g]  = REF_VALID;
                ref_beyond_next[g] = 1'b1;
                expired_next[g]    = 1'b0;
            end

            if (search_now && !search_scrub && search_group == 4'(g) && search_found) begin
                ref_state_next[g] = REF_SEARCH;
            end

            // expiry from the scan
            if (scan_hit && scan_hit_group == 4'(g) && ref_state[g] == REF_VALID) begin
                expired_next[g] = 1'b1;
            end

            // arrival in the update stage
            if (update_here && outcome_store) begin
                if (outcome_first) begin
                    expected_set_next[g] = 1'b1;
                    expected_take[g]     = 1'b1;
                    expected_write[g]    = 1'b1;
                end
                if (outcome_head) begin
                    head_state_next[g] = HEAD_READY;
                    cache_write[g]     = 1'b1;
                end
            end
            if (update_here && outcome_beyond) begin
                beyond_valid_next[g] = 1'b1;
                beyond_sid_write[g]  = outcome_beyond_sid;
                beyond_time_write[g] = outcome_beyond_time;
            end

            // head leaves: delivered, bypassed or lost
            if (advance[g]) begin
                expected_set_next[g] = 1'b1;
                head_state_next[g]   = HEAD_UNKNOWN;
                if (ref_state[g] == REF_SEARCH) begin
                    ref_state_next[g] = REF_NONE;
                end
            end
            if (bypass_here) begin
                expected_write[g] = 1'b1;
                expected_take[g]  = 1'b1;
                if (bypass_passed) begin
                    beyond_valid_next[g] = 1'b0;
                    if (ref_state[g] == REF_VALID && ref_beyond[g]) begin
                        ref_state_next[g] = REF_NONE;
                        expired_next[g]   = 1'b0;
                    end
                end
            end
            if (step_here) begin
                expected_write[g] = 1'b1;
                expected_step[g]  = 1'b1;
                if (beyond_valid[g] && step_passed) begin
                    beyond_valid_next[g] = 1'b0;
                end
                if ((ref_state[g] == REF_VALID && ref_beyond[g] && beyond_valid[g] && step_passed)
                        || (ref_state[g] == REF_VALID && !ref_beyond[g] && step_reference == step_slot)) begin
                    ref_state_next[g] = REF_NONE;
                    expired_next[g]   = 1'b0;
                end
            end

            // enable and disable
            if (group_on[g] && !group_enable[g]) begin
                group_on_next[g]     = 1'b0;
                group_scrub_next[g]  = 1'b1;
                expected_set_next[g] = 1'b0;
                expected_step[g]     = 1'b0;
                expected_take[g]     = 1'b0;
                expected_write[g]    = 1'b1;
                head_state_next[g]   = HEAD_EMPTY;
                beyond_valid_next[g] = 1'b0;
                ref_state_next[g]    = REF_NONE;
                expired_next[g]      = 1'b0;
            end else if (!group_on[g] && !group_scrub[g] && enable_write && group_enable[g]) begin
                group_on_next[g]     = 1'b1;
                expected_set_next[g] = 1'b0;
                head_state_next[g]   = HEAD_EMPTY;
                beyond_valid_next[g] = 1'b0;
                ref_state_next[g]    = REF_NONE;
                expired_next[g]      = 1'b0;
            end
            if (scrub_finish && scrub_group_q == 4'(g)) begin
                group_scrub_next[g] = 1'b0;
            end

            // a first SID is loaded, a step adds one, a disable clears
            expected_next[g] = ({12{expected_step[g]}} & step_next_sid)
                             | ({12{expected_take[g]}} & expected_load);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_on     <= '0;
            group_scrub  <= '0;
            expected_set <= '0;
            any_stored   <= '0;
            head_state   <= '0;
            beyond_valid <= '0;
            ref_state    <= '0;
            ref_beyond   <= '0;
            expired      <= '0;
        end else begin
            group_on     <= group_on_next;
            group_scrub  <= group_scrub_next;
            expected_set <= expected_set_next;
            any_stored   <= any_stored_next;
            head_state   <= head_state_next;
            beyond_valid <= beyond_valid_next;
            ref_state    <= ref_state_next;
            ref_beyond   <= ref_beyond_next;
            expired      <= expired_next;
        end
    end

    for (genvar g = 0; g < 16; g++) begin : g_group
        logic expected_clk;
        logic cache_clk;
        logic beyond_sid_clk;
        logic beyond_time_clk;
        logic ref_clk;

        clock_gate u_expected_gate (
            .clk         (clk),
            .enable      (expected_write[g] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (expected_clk)
        );

        logic [11:0] expected_q;
        logic [1:0]  cache_lane_q;
        logic [7:0]  cache_page_q;
        logic [11:0] beyond_sid_q;
        logic [15:0] beyond_time_q;
        logic [6:0]  ref_slot_q;
        logic [15:0] ref_time_q;

        always_ff @(posedge expected_clk or negedge rst_n) begin
            if (!rst_n) begin
                expected_q <= '0;
            end else begin
                expected_q <= expected_next[g];
            end
        end

        clock_gate u_cache_gate (
            .clk         (clk),
            .enable      (cache_write[g]),
            .test_enable (scan_en),
            .gated_clk   (cache_clk)
        );

        always_ff @(posedge cache_clk) begin
            cache_lane_q <= cache_lane_next;
            cache_page_q <= cache_page_next;
        end

        clock_gate u_beyond_sid_gate (
            .clk         (clk),
            .enable      (beyond_sid_write[g]),
            .test_enable (scan_en),
            .gated_clk   (beyond_sid_clk)
        );

        always_ff @(posedge beyond_sid_clk) begin
            beyond_sid_q <= check_sid;
        end

        clock_gate u_beyond_time_gate (
            .clk         (clk),
            .enable      (beyond_time_write[g]),
            .test_enable (scan_en),
            .gated_clk   (beyond_time_clk)
        );

        always_ff @(posedge beyond_time_clk) begin
            beyond_time_q <= time_us;
        end

        clock_gate u_ref_gate (
            .clk         (clk),
            .enable      (ref_write[g]),
            .test_enable (scan_en),
            .gated_clk   (ref_clk)
        );

        always_ff @(posedge ref_clk) begin
            ref_slot_q <= read_slot[1];
            ref_time_q <= return_time;
        end

        assign expected[g]    = expected_q;
        assign head_slot[g]   = expected_q[6:0];
        assign cache_lane[g]  = cache_lane_q;
        assign cache_page[g]  = cache_page_q;
        assign beyond_sid[g]  = beyond_sid_q;
        assign beyond_time[g] = beyond_time_q;
        assign ref_slot[g]    = ref_slot_q;
        assign ref_time[g]    = ref_time_q;
    end

    // delivery view of each group
    // the check stage's group sits out its update cycle, and its compare too
    // once a step has made it compare again
    always_comb begin
        for (int g = 0; g < 16; g++) begin
            logic held_back;
            held_back     = (check_second || (check_first && check_again)) && cg == 4'(g);
            head_ready[g] = group_on[g] && head_state[g] == HEAD_READY && !held_back;
            loss_ready[g] = group_on[g] && expected_set[g] && head_state[g] == HEAD_EMPTY
                         && ref_state[g] == REF_VALID && expired[g] && !held_back;
        end
    end

    assign head_lane = cache_lane;
    assign head_page = cache_page;

    // status and events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting      <= '0;
            ev_delivered <= '0;
            ev_lost      <= '0;
            ev_duplicate <= '0;
            ev_late      <= '0;
            ev_beyond    <= '0;
            ev_disabled  <= '0;
        end else begin
            for (int g = 0; g < 16; g++) begin
                waiting[g] <= group_on[g] && expected_set[g] && head_state[g] == HEAD_EMPTY
                           && (any_stored[g] || beyond_valid[g]);
            end
            ev_delivered <= delivered;
            ev_lost      <= lost;
            ev_duplicate <= (check_apply && outcome_duplicate) ? (16'd1 << cg) : '0;
            ev_late      <= (check_apply && outcome_late) ? (16'd1 << cg) : '0;
            ev_beyond    <= (check_apply && outcome_beyond) ? (16'd1 << cg) : '0;
            ev_disabled  <= (check_apply && outcome_disabled) ? (16'd1 << cg) : '0;
        end
    end

    assign e_sid     = expected;
    assign enabled   = group_on;
    assign scrubbing = group_scrub;
    assign e_set     = expected_set;

endmodule
