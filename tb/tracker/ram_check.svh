// Block RAM reads against LUT RAM timing

// Each table below is kept again as the LUT RAM that it replaces would have
// held it, and the tracker's value is compared with that read wherever the
// tracker uses it. A block RAM read in the cycle of a write to the same
// address returns an undefined word, so these checks also show that the
// tracker never uses such a word.
reg [31:0]  shadow_time  [0:31];
reg [31:0]  shadow_count [0:31];
reg [31:0]  shadow_lo    [0:31];
reg [31:0]  shadow_hi    [0:31];
reg [143:0] shadow_rec   [0:47];
reg [26:0]  shadow_fh    [0:47];
reg [71:0]  shadow_mirror [0:31];

reg [31:0]  seen_time, seen_count;
reg [63:0]  seen_staged;
reg [71:0]  seen_mirror, read_mirror;
integer     threshold_writes_seen = 0, head_fields_forwarded = 0, mirror_writes_seen = 0;

always @(posedge clk) begin
    // compare M with what B read
    if (!rst && dut.m_valid) begin
        if (dut.m_tlimit_now !== seen_time)
            check(1'b0, $sformatf("time limit in M 0x%0h, LUT RAM read 0x%0h", dut.m_tlimit_now, seen_time));
        if (dut.m_climit_now !== seen_count)
            check(1'b0, $sformatf("count limit in M 0x%0h, LUT RAM read 0x%0h", dut.m_climit_now, seen_count));
        if (dut.m_staged_now !== seen_staged)
            check(1'b0, $sformatf("staged value in M 0x%0h, LUT RAM read 0x%0h", dut.m_staged_now, seen_staged));
        if (dut.m_wrote != 4'd0)
            threshold_writes_seen = threshold_writes_seen + 1;
    end
    seen_time   <= shadow_time[dut.b_ch];
    seen_count  <= shadow_count[dut.b_ch];
    seen_staged <= {shadow_hi[dut.b_ch], shadow_lo[dut.b_ch]};

    // compare C's record reads where a drop uses them
    if (!rst && dut.c_valid && dut.drop_now && dut.c_held > 6'd1 && dut.next_rec !== shadow_rec[dut.c_next_slot])
        check(1'b0, $sformatf("next record of slot %0d read as 0x%0h, LUT RAM read 0x%0h",
                              dut.c_next_slot, dut.next_rec, shadow_rec[dut.c_next_slot]));
    if (!rst && dut.c_valid && (dut.d_release || dut.d_retire)) begin
        if (dut.c_head_fh !== shadow_fh[dut.c_head_slot])
            check(1'b0, $sformatf("head fields of slot %0d read as 0x%0h, LUT RAM read 0x%0h",
                                  dut.c_head_slot, dut.c_head_fh, shadow_fh[dut.c_head_slot]));
        if (dut.c_fh_hit)
            head_fields_forwarded = head_fields_forwarded + 1;
    end

    // compare the mirror answer with the word as written up to the read
    if (!rst && dut.rd_second && dut.mirror_seen !== read_mirror)
        check(1'b0, $sformatf("mirror of ch %0d read as 0x%0h, written 0x%0h", dut.rd_ch, dut.mirror_seen, read_mirror));
    if (dut.rd_take) begin
        read_mirror <= (dut.w_store && dut.w_ch == dut.rb_ch) ? dut.mirror_in : shadow_mirror[dut.rb_ch];
        if (dut.w_store && dut.w_ch == dut.rb_ch)
            mirror_writes_seen = mirror_writes_seen + 1;
    end

    // the CH_EXPECT_HI latch shares its write port with bus writes
    if (!rst && dut.latch_we && (dut.wr_time || dut.wr_count))
        check(1'b0, "CH_EXPECT_HI latch written in the cycle of a bus write");

    // update the tables as the tracker writes them
    if (dut.rst || dut.wr_time)
        shadow_time[dut.set_ch] <= dut.set_data;
    if (dut.rst || dut.wr_count)
        shadow_count[dut.set_ch] <= dut.set_data;
    if (dut.rst || dut.wr_exp_lo)
        shadow_lo[dut.set_ch] <= dut.set_data;
    if (dut.rst || dut.wr_exp_hi)
        shadow_hi[dut.set_ch] <= dut.set_data;
    if (dut.w_hold) begin
        shadow_rec[dut.w_slot] <= dut.w_rec_data;
        shadow_fh[dut.w_slot]  <= dut.w_rec_fh;
    end
    if (dut.w_store)
        shadow_mirror[dut.w_ch] <= dut.mirror_in;
end

final
    $display("INFO block RAM reads: %0d threshold writes met a read, %0d head fields taken from W, %0d mirror writes met a read",
             threshold_writes_seen, head_fields_forwarded, mirror_writes_seen);
