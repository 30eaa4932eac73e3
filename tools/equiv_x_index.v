    // Appended by tools/equiv.sh to a copy of kmud_slot_manager (its own asserts taken out): from the
    // reset on, the 2-bit slot numbers that index the [0:2] arrays never hold 3. The reference gives x for
    // such a read, and equiv.yaml lets that x take any value (golden_x: dont_care) for this reason.
    reg x_index_init = 1'b1;
    always @(posedge clk) x_index_init <= 1'b0;
    always @(*) if (x_index_init) assume (!reset_n);
    always @(*) if (!x_index_init) begin
        assert (pass_slot != 2'd3);
        assert (set_owner[0] != 2'd3);
        assert (set_owner[1] != 2'd3);
        assert (start_slot != 2'd3);
        assert (end_a_slot != 2'd3);
        assert (end_b_slot != 2'd3);
    end
endmodule
