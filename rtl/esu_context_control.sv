// Beat arbitration with the context and set tables and the park, restore and pass schedule.
module esu_context_control #(
    parameter int ACTIVE_SETS = 2,
    localparam int SET_BITS = (ACTIVE_SETS > 2) ? 2 : 1
) (
    input  logic                clk,
    input  logic                reset,

    input  logic                head_valid,
    input  logic [5:0]          head_context,
    input  logic                head_last,
    input  logic [1:0]          head_rmode,
    input  logic [5:0]          head_record,
    input  logic [7:0]          head_deposit,
    input  logic [3:0]          head_collide,
    input  logic                head_two_cycles,
    output logic                beat_pop,

    input  logic                front_end_empty,
    input  logic                result_taken,
    input  logic                bist_request,
    output logic                bist_quiet,
    output logic                contexts_lost_set,

    output logic                command_deposit,
    output logic [SET_BITS-1:0] command_deposit_set,
    output logic [7:0]          command_slot_valid,
    output logic                command_pass_start,
    output logic [SET_BITS-1:0] command_pass_set,
    output logic                command_pass_slot,
    output logic                command_mem_valid,
    output logic                command_mem_write,
    output logic [SET_BITS-1:0] command_mem_set,
    output logic [5:0]          command_mem_context,
    output logic [1:0]          command_mem_step,

    output logic                pass_info_valid,
    output logic                pass_info_slot,
    output logic [5:0]          pass_info_context,
    output logic [5:0]          pass_info_record,
    output logic [1:0]          pass_info_rmode
);

    localparam int CONTEXTS = 64;
    localparam int SETS = ACTIVE_SETS;
    localparam logic [2:0] RESTORE_WAIT = 3'd5;  // first deposit three cycles after restore step 3
    localparam logic [2:0] PARK_WAIT = 3'd3;     // set free the cycle after park step 3
    localparam logic [6:0] PASS_ISSUE = 7'd84;   // slot timer value when the pass start leaves
    localparam logic [6:0] PASS_LOAD = 7'd86;    // pass start three cycles after the last deposit
    localparam logic [2:0] QUIET_WAIT = 3'd7;

    // SET TABLE
    logic [SETS-1:0] set_accumulating;
    logic [SETS-1:0] set_resolving;
    logic [5:0]      set_context [SETS];
    logic [2:0]      set_wait [SETS];    // cycles until a restored set may deposit or a parked set is free
    logic [1:0]      set_settle [SETS];  // cycles since the last deposit, saturating at 3
    logic [SETS-1:0] set_older [SETS];   // set_older[a][b]: a deposited less recently than b
    logic [5:0]      set_record [SETS];  // special-value record of the vector on the set

    // CONTEXT TABLE
    // An active context is found through the set table and keeps its record
    // there, so the table holds the parked state and the records of parked
    // contexts only.
    logic [CONTEXTS-1:0] context_parked;
    logic [5:0]          context_record [CONTEXTS];

    // BEAT STATE
    logic       second_half;  // first deposit cycle of a two-cycle beat done
    logic [1:0] reserved;     // results reserved and not yet taken

    // PARK AND RESTORE SEQUENCER
    logic                mem_active;
    logic [1:0]          mem_step;
    logic                mem_write;
    logic [SET_BITS-1:0] mem_set;
    logic [5:0]          mem_context;

    // PASS SLOTS
    logic                next_slot;
    logic [6:0]          slot_timer [2];
    logic [SET_BITS-1:0] slot_set [2];
    logic [5:0]          slot_context [2];
    logic [5:0]          slot_record [2];
    logic [1:0]          slot_rmode [2];

    // QUIESCE
    logic [2:0] idle_count;

    // LOOKUP
    logic [SETS-1:0]     hit;
    logic                active;
    logic [SET_BITS-1:0] hit_set;
    logic                hit_ready;
    logic [SETS-1:0]     free;
    logic                any_free;
    logic [SET_BITS-1:0] free_set;
    logic [SETS-1:0]     victim;
    logic                any_victim;
    logic [SET_BITS-1:0] victim_set;
    logic                victim_settled;
    logic                head_parked;

    always_comb begin
        hit = '0;
        hit_set = '0;
        hit_ready = 1'b0;
        free = '0;
        free_set = '0;
        victim = '0;
        victim_set = '0;
        victim_settled = 1'b0;
        for (int s = 0; s < SETS; s++) begin
            hit[s] = set_accumulating[s] & (set_context[s] == head_context);
            free[s] = !set_accumulating[s] & !set_resolving[s] & (set_wait[s] == 3'd0);
            victim[s] = set_accumulating[s];
            for (int other = 0; other < SETS; other++) begin
                if (other != s) begin
                    victim[s] = victim[s] & (!set_accumulating[other] | set_older[s][other]);
                end
            end
        end
        for (int s = SETS - 1; s >= 0; s--) begin
            if (hit[s]) begin
                hit_set = SET_BITS'(s);
                hit_ready = (set_wait[s] == 3'd0);
            end
            if (free[s]) begin
                free_set = SET_BITS'(s);
            end
            if (victim[s]) begin
                victim_set = SET_BITS'(s);
                victim_settled = (set_settle[s] == 2'd3);
            end
        end
    end

    assign active = |hit;
    assign any_free = |free;
    assign any_victim = |victim;
    assign head_parked = context_parked[head_context];

    // DECISION
    logic                hold_last;
    logic                deposit_hit;
    logic                deposit_bind;
    logic                restore_start;
    logic                park_start;
    logic                mem_start;
    logic                grant;
    logic [SET_BITS-1:0] grant_set;
    logic                close;
    logic [5:0]          record_close;
    logic [7:0]          second_slots;
    logic                other_slot;
    logic                parity_clash;

    // A last beat waits before its first deposit until a result slot is free.
    assign hold_last = head_last & !second_half & (reserved == 2'd2);

    assign deposit_hit = head_valid & active & hit_ready & !hold_last;
    assign deposit_bind = head_valid & !active & !head_parked & any_free & !hold_last;
    assign restore_start = head_valid & !active & head_parked & any_free & !mem_active;
    assign park_start = head_valid & !active & !any_free & any_victim & victim_settled & !mem_active;
    assign mem_start = restore_start | park_start;

    assign grant = deposit_hit | deposit_bind;
    assign grant_set = deposit_hit ? hit_set : free_set;
    assign beat_pop = grant & (!head_two_cycles | second_half);
    assign close = beat_pop & head_last;

    assign record_close = (active ? set_record[hit_set] : 6'd0) | head_record;

    for (genvar pair = 0; pair < 4; pair++) begin : g_second
        assign second_slots[2*pair] = 1'b0;
        assign second_slots[2*pair+1] = head_collide[pair];
    end

    // Two passes in flight must start an odd number of cycles apart. The
    // other slot's timer is odd and above 3 exactly when a start three cycles
    // from now would be an even distance from its start within 84 cycles.
    assign other_slot = !next_slot;
    assign parity_clash = slot_timer[other_slot][0] & (slot_timer[other_slot] > 7'd3);

    // SET TABLE UPDATE
    logic [SETS-1:0] set_release;

    always_comb begin
        set_release = '0;
        for (int slot = 0; slot < 2; slot++) begin
            if (slot_timer[slot] == 7'd1) begin
                set_release[slot_set[slot]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < SETS; s++) begin
                set_accumulating[s] <= 1'b0;
                set_resolving[s] <= 1'b0;
                set_wait[s] <= 3'd0;
                set_settle[s] <= 2'd3;
                for (int other = 0; other < SETS; other++) begin
                    set_older[s][other] <= (s < other);
                end
            end
        end else begin
            for (int s = 0; s < SETS; s++) begin
                if (set_wait[s] != 3'd0) begin
                    set_wait[s] <= set_wait[s] - 3'd1;
                end
                if (set_settle[s] != 2'd3) begin
                    set_settle[s] <= set_settle[s] + 2'd1;
                end
                if (set_release[s]) begin
                    set_resolving[s] <= 1'b0;
                end

                if (restore_start & (free_set == SET_BITS'(s))) begin
                    set_accumulating[s] <= 1'b1;
                    set_wait[s] <= RESTORE_WAIT;
                end
                if (park_start & (victim_set == SET_BITS'(s))) begin
                    set_accumulating[s] <= 1'b0;
                    set_wait[s] <= PARK_WAIT;
                end
                if (grant & (grant_set == SET_BITS'(s))) begin
                    set_accumulating[s] <= !close;
                    set_resolving[s] <= close;
                    set_settle[s] <= 2'd1;
                    for (int other = 0; other < SETS; other++) begin
                        if (other != s) begin
                            set_older[s][other] <= 1'b0;
                            set_older[other][s] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // A bound vector starts from a clear record, a restored one from its
    // parked record.
    always_ff @(posedge clk) begin
        for (int s = 0; s < SETS; s++) begin
            if ((deposit_bind | restore_start) & (free_set == SET_BITS'(s))) begin
                set_context[s] <= head_context;
            end
            if (grant & (grant_set == SET_BITS'(s))) begin
                set_record[s] <= (hit[s] ? set_record[s] : 6'd0) | head_record;
            end else if (restore_start & (free_set == SET_BITS'(s))) begin
                set_record[s] <= context_record[head_context];
            end
        end
    end

    // CONTEXT TABLE UPDATE
    logic quiesce_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            context_parked <= '0;
        end else if (quiesce_done) begin
            context_parked <= '0;
        end else begin
            if (restore_start) begin
                context_parked[head_context] <= 1'b0;
            end
            if (park_start) begin
                context_parked[set_context[victim_set]] <= 1'b1;
            end
        end
    end

    // Records are written before they are first read, so they need no reset.
    always_ff @(posedge clk) begin
        if (park_start) begin
            context_record[set_context[victim_set]] <= set_record[victim_set];
        end
    end

    // BEAT STATE UPDATE
    logic reserve;

    assign reserve = grant & !second_half & head_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            second_half <= 1'b0;
            reserved <= 2'd0;
        end else begin
            if (beat_pop) begin
                second_half <= 1'b0;
            end else if (grant) begin
                second_half <= 1'b1;
            end
            reserved <= reserved + {1'b0, reserve} - {1'b0, result_taken};
        end
    end

    // SEQUENCER UPDATE
    always_ff @(posedge clk) begin
        if (reset) begin
            mem_active <= 1'b0;
            mem_step <= 2'd0;
        end else if (mem_start) begin
            mem_active <= 1'b1;
            mem_step <= 2'd1;
        end else if (mem_active) begin
            mem_active <= (mem_step != 2'd3);
            mem_step <= mem_step + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (mem_start) begin
            mem_write <= park_start;
            mem_set <= restore_start ? free_set : victim_set;
            mem_context <= restore_start ? head_context : set_context[victim_set];
        end
    end

    // PASS SLOT UPDATE
    always_ff @(posedge clk) begin
        if (reset) begin
            next_slot <= 1'b0;
            slot_timer[0] <= 7'd0;
            slot_timer[1] <= 7'd0;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (close & (next_slot == 1'(slot))) begin
                    slot_timer[slot] <= PASS_LOAD + 7'(parity_clash);
                end else if (slot_timer[slot] != 7'd0) begin
                    slot_timer[slot] <= slot_timer[slot] - 7'd1;
                end
            end
            if (close) begin
                next_slot <= !next_slot;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (close & (next_slot == 1'(slot))) begin
                slot_set[slot] <= grant_set;
                slot_context[slot] <= head_context;
                slot_record[slot] <= record_close;
                slot_rmode[slot] <= head_rmode;
            end
        end
    end

    // QUIESCE
    // The last command reaches the bank pins four cycles after it leaves
    // here, and its SRAM access ends three cycles later. Eight idle cycles
    // cover both before the engines may take the SRAMs.
    logic idle;

    assign idle = front_end_empty & !mem_active & (slot_timer[0] == 7'd0) & (slot_timer[1] == 7'd0);
    assign quiesce_done = bist_request & !bist_quiet & idle & (idle_count == QUIET_WAIT);

    always_ff @(posedge clk) begin
        if (reset) begin
            idle_count <= 3'd0;
            bist_quiet <= 1'b0;
            contexts_lost_set <= 1'b0;
        end else begin
            if (bist_request & idle & (idle_count != QUIET_WAIT)) begin
                idle_count <= idle_count + 3'd1;
            end else if (!(bist_request & idle)) begin
                idle_count <= 3'd0;
            end
            bist_quiet <= bist_request & (bist_quiet | quiesce_done);
            contexts_lost_set <= quiesce_done & (|context_parked);
        end
    end

    // COMMAND REGISTER
    logic pass_issue;
    logic pass_issue_slot;

    assign pass_issue = (slot_timer[0] == PASS_ISSUE) | (slot_timer[1] == PASS_ISSUE);
    assign pass_issue_slot = (slot_timer[1] == PASS_ISSUE);

    always_ff @(posedge clk) begin
        if (reset) begin
            command_deposit <= 1'b0;
            command_slot_valid <= 8'd0;
            command_pass_start <= 1'b0;
            command_mem_valid <= 1'b0;
            pass_info_valid <= 1'b0;
        end else begin
            command_deposit <= grant;
            command_slot_valid <= {8{grant}} & head_deposit & (second_half ? second_slots : ~second_slots);
            command_pass_start <= pass_issue;
            command_mem_valid <= mem_start | mem_active;
            pass_info_valid <= pass_issue;
        end
    end

    always_ff @(posedge clk) begin
        command_deposit_set <= grant_set;
        command_pass_set <= slot_set[pass_issue_slot];
        command_pass_slot <= pass_issue_slot;
        command_mem_write <= mem_start ? park_start : mem_write;
        command_mem_set <= mem_start ? (restore_start ? free_set : victim_set) : mem_set;
        command_mem_context <= mem_start ? (restore_start ? head_context : set_context[victim_set]) : mem_context;
        command_mem_step <= mem_start ? 2'd0 : mem_step;
        pass_info_slot <= pass_issue_slot;
        pass_info_context <= slot_context[pass_issue_slot];
        pass_info_record <= slot_record[pass_issue_slot];
        pass_info_rmode <= slot_rmode[pass_issue_slot];
    end

endmodule
