    // Appended to a copy of kmud_slot_manager (its own asserts taken out). mutant_older is the age order as
    // the mutant writes it, in every clock instead of only at fill_start; each reader of older must see the same
    // value in it.
    reg [2:0] mutant_older [0:2];
    integer   proof_s;
    integer   proof_t;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (proof_s = 0; proof_s < 3; proof_s = proof_s + 1) begin
                mutant_older[proof_s] <= 3'b000;
            end
        end else begin
            for (proof_t = 0; proof_t < 3; proof_t = proof_t + 1) begin
                mutant_older[fill_slot][proof_t] <= 1'b0;
                if (proof_t != fill_slot) begin
                    mutant_older[proof_t][fill_slot] <= 1'b1;
                end
            end
        end
    end

    // Readers: the pick of the oldest candidate, the order of two records, and the regenerator's set view
    reg [2:0] mutant_pick;

    always @(*) begin
        for (proof_s = 0; proof_s < 3; proof_s = proof_s + 1) begin
            mutant_pick[proof_s] = candidate[proof_s];
            for (proof_t = 0; proof_t < 3; proof_t = proof_t + 1) begin
                if (proof_t != proof_s && candidate[proof_t] && mutant_older[proof_t][proof_s]) begin
                    mutant_pick[proof_s] = 1'b0;
                end
            end
        end
    end

    wire [1:0] mutant_start_slot = mutant_pick[0] ? 2'd0 : (mutant_pick[1] ? 2'd1 : 2'd2);
    wire       mutant_end_swap = end_b_valid && mutant_older[end_b_slot][end_a_slot];
    wire       mutant_set_b_older = mutant_older[set_owner[1]][set_owner[0]];

    // The first step is in reset
    reg proof_init = 1'b1;
    always @(posedge clk) proof_init <= 1'b0;
    always @(*) if (proof_init) assume (!reset_n);

    always @(*) begin
        if (!proof_init && reset_n) begin
            assert (!start || mutant_start_slot == start_slot);
            assert (mutant_end_swap == end_swap);
            assert (mutant_set_b_older == set_b_older);
        end
    end
endmodule
