// Hold slot pool
module slot_pool (
    input  wire       clk,
    input  wire       rst,

    output wire       avail0,
    output wire [5:0] slot0,
    input  wire       take0,

    output wire       avail1,
    output wire [5:0] slot1,
    input  wire       take1,

    input  wire       free_valid,
    input  wire [5:0] free_slot
);

    // Slots never used since reset are handed out in ascending order, then
    // freed slots in the order they came back. A search for the lowest free
    // slot does not fit the cycle, and no unit depends on the order.
    reg  [5:0] fresh, fresh_plus, fresh_plus2;
    reg        fresh_two, fresh_one;

    // Freed slots wait in a ring. The two oldest sit in registers, so the
    // candidates below come from flip-flops only.
    reg  [5:0] ring [0:63];
    reg  [5:0] ring_rd, ring_rd_next, ring_wr;
    reg  [6:0] ring_count;
    reg        ring_ge1, ring_ge2;
    reg  [5:0] head1, head2;
    reg        head1_ok, head2_ok;

    always @(posedge clk)
        if (free_valid)
            ring[ring_wr] <= free_slot;

    wire [5:0] ring_first  = ring[ring_rd];
    wire [5:0] ring_second = ring[ring_rd_next];

    // two candidates per cycle
    wire       cand_a_ok = fresh_two || fresh_one || head1_ok;
    wire [5:0] cand_a    = (fresh_two || fresh_one) ? fresh : head1;
    wire       cand_b_ok = fresh_two || (fresh_one && head1_ok) || head2_ok;
    wire [5:0] cand_b    = fresh_two ? fresh_plus : fresh_one ? head1 : head2;

    // Each port holds an offer and a spare. A take moves the spare up, so a
    // port can take in consecutive cycles.
    reg        offer0_ok, offer1_ok, spare0_ok, spare1_ok;
    reg  [5:0] offer0, offer1, spare0, spare1;

    // The takes come from the tracker and the replicator, placed far apart,
    // so they go straight into flip-flops and the pool acts on them a cycle
    // later. Until then the taken offer is hidden and the spare is shown.
    reg        take0_q, take1_q;
    reg        shown0_q, shown1_q;

    always @(posedge clk) begin
        take0_q  <= !rst && take0;
        take1_q  <= !rst && take1;
        shown0_q <= avail0;
        shown1_q <= avail1;
    end

    wire took0 = take0_q && shown0_q;
    wire took1 = take1_q && shown1_q;

    wire take0_ok = took0 && offer0_ok;
    wire take1_ok = took1 && offer1_ok;

    wire       kept0_ok    = take0_ok ? spare0_ok : offer0_ok;
    wire [5:0] kept0       = take0_ok ? spare0 : offer0;
    wire       kept0_spare = spare0_ok && !take0_ok;
    wire       kept1_ok    = take1_ok ? spare1_ok : offer1_ok;
    wire [5:0] kept1       = take1_ok ? spare1 : offer1;
    wire       kept1_spare = spare1_ok && !take1_ok;

    // A spare moves to the other port when that port has no offer, so two
    // free slots are never both held by one port.
    wire move01 = kept0_spare && !kept1_ok;
    wire move10 = kept1_spare && !kept0_ok;

    // Port 1's last slot goes to port 0 when port 0 has none, because the
    // tracker must get every free slot. It is hidden from port 1 in this
    // cycle and moves at the edge, so the only take that can reach it is
    // the registered one, which took1 has already applied.
    wire withdraw1 = kept1_ok && !kept1_spare && !kept0_ok;

    wire       offer0_next_ok = kept0_ok || kept1_ok;
    wire [5:0] offer0_next    = kept0_ok ? kept0 : kept1_spare ? spare1 : kept1;
    wire       spare0_next_ok = kept0_spare && !move01;
    wire       offer1_next_ok = (kept1_ok && !withdraw1) || move01;
    wire [5:0] offer1_next    = kept1_ok ? kept1 : spare0;
    wire       spare1_next_ok = kept1_spare && !move10;

    // Holes are filled in the order offer 0, offer 1, spare 0, spare 1, with
    // candidate a first.
    wire hole_offer0 = !offer0_next_ok;
    wire hole_offer1 = !offer1_next_ok;
    wire hole_spare0 = !spare0_next_ok;
    wire hole_spare1 = !spare1_next_ok;

    wire [1:0] before_offer1 = {1'b0, hole_offer0};
    wire [1:0] before_spare0 = {1'b0, hole_offer0} + {1'b0, hole_offer1};
    wire [1:0] before_spare1 = before_spare0 + {1'b0, hole_spare0};

    wire fill_offer0 = hole_offer0 && cand_a_ok;
    wire fill_offer1 = hole_offer1 && (before_offer1 == 2'd0 ? cand_a_ok : cand_b_ok);
    wire fill_spare0 = hole_spare0 && (before_spare0 == 2'd0 ? cand_a_ok : before_spare0 == 2'd1 && cand_b_ok);
    wire fill_spare1 = hole_spare1 && (before_spare1 == 2'd0 ? cand_a_ok : before_spare1 == 2'd1 && cand_b_ok);

    wire [5:0] slot_offer1 = before_offer1 == 2'd0 ? cand_a : cand_b;
    wire [5:0] slot_spare0 = before_spare0 == 2'd0 ? cand_a : cand_b;
    wire [5:0] slot_spare1 = before_spare1 == 2'd0 ? cand_a : cand_b;

    // A move keeps the number of holes, so the candidates used follow from
    // the registers and the takes alone, which keeps the ring pointers off
    // the path through the moves.
    wire held_all   = offer0_ok && spare0_ok && offer1_ok && spare1_ok;
    wire held_le2   = {1'b0, offer0_ok} + {1'b0, spare0_ok} + {1'b0, offer1_ok} + {1'b0, spare1_ok} <= 3'd2;
    wire took_one   = take0_ok || take1_ok;
    wire took_two   = take0_ok && take1_ok;
    wire use_a      = cand_a_ok && (!held_all || took_one);
    wire use_b      = cand_b_ok && (held_le2 || (!held_all && took_one) || took_two);

    // count what each source gave
    wire [1:0] used       = {1'b0, use_a} + {1'b0, use_b};
    wire [1:0] from_fresh = fresh_two ? used : (fresh_one ? {1'b0, use_a} : 2'd0);
    wire [1:0] from_ring  = used - from_fresh;

    // The ring refills head registers that were empty at the start of the
    // cycle, so its pointers depend on flip-flops only.
    wire [1:0] from_ram = !head1_ok ? (ring_ge2 ? 2'd2 : {1'b0, ring_ge1}) :
                          !head2_ok ? {1'b0, ring_ge1} : 2'd0;
    wire       keep1_ok = from_ring == 2'd0 ? head1_ok : from_ring == 2'd1 ? head2_ok : 1'b0;
    wire [5:0] keep1    = from_ring == 2'd0 ? head1 : head2;
    wire       keep2_ok = from_ring == 2'd0 && head2_ok;
    wire [1:0] ring_step = from_ram + 2'd1 - {1'b0, free_valid};

    // step the counters by selecting among precomputed values
    wire [5:0] fresh_plus3 = fresh_plus2 + 6'd1;
    wire [5:0] fresh_plus4 = fresh_plus2 + 6'd2;
    wire [5:0] fresh_next  = from_fresh == 2'd0 ? fresh : from_fresh == 2'd1 ? fresh_plus : fresh_plus2;
    wire [5:0] ring_rd_two   = ring_rd + 6'd2;
    wire [5:0] ring_rd_three = ring_rd + 6'd3;
    wire [6:0] count_up    = ring_count + 7'd1;
    wire [6:0] count_down  = ring_count - 7'd1;
    wire [6:0] count_down2 = ring_count - 7'd2;
    wire [6:0] ring_count_next = ring_step == 2'd0 ? count_up : ring_step == 2'd1 ? ring_count :
                                 ring_step == 2'd2 ? count_down : count_down2;

    // Compare the current counts and pick by the step, to keep the adders
    // out of the flag paths.
    wire [2:0] fresh_le  = {fresh <= 6'd44, fresh <= 6'd45, fresh <= 6'd46};
    wire [2:0] fresh_eq  = {fresh == 6'd45, fresh == 6'd46, fresh == 6'd47};
    wire [3:0] ring_ge   = {ring_count >= 7'd4, ring_count >= 7'd3, ring_count >= 7'd2, ring_count >= 7'd1};

    always @(posedge clk) begin
        if (rst) begin
            fresh        <= 6'd0;
            fresh_plus   <= 6'd1;
            fresh_plus2  <= 6'd2;
            fresh_two    <= 1'b1;
            fresh_one    <= 1'b0;
            ring_rd      <= 6'd0;
            ring_rd_next <= 6'd1;
            ring_wr      <= 6'd0;
            ring_count   <= 7'd0;
            ring_ge1     <= 1'b0;
            ring_ge2     <= 1'b0;
            head1_ok     <= 1'b0;
            head2_ok     <= 1'b0;
            offer0_ok    <= 1'b0;
            offer1_ok    <= 1'b0;
            spare0_ok    <= 1'b0;
            spare1_ok    <= 1'b0;
        end else begin
            fresh        <= fresh_next;
            fresh_plus   <= from_fresh == 2'd0 ? fresh_plus : from_fresh == 2'd1 ? fresh_plus2 : fresh_plus3;
            fresh_plus2  <= from_fresh == 2'd0 ? fresh_plus2 : from_fresh == 2'd1 ? fresh_plus3 : fresh_plus4;
            fresh_two    <= fresh_le[from_fresh];
            fresh_one    <= fresh_eq[from_fresh];
            ring_rd      <= from_ram == 2'd0 ? ring_rd : from_ram == 2'd1 ? ring_rd_next : ring_rd_two;
            ring_rd_next <= from_ram == 2'd0 ? ring_rd_next : from_ram == 2'd1 ? ring_rd_two : ring_rd_three;
            if (free_valid)
                ring_wr <= ring_wr + 6'd1;
            ring_count   <= ring_count_next;
            ring_ge1     <= ring_step == 2'd0 || ring_ge[ring_step - 2'd1];
            ring_ge2     <= ring_ge[ring_step];
            head1_ok     <= keep1_ok || from_ram != 2'd0;
            head2_ok     <= keep2_ok || (keep1_ok ? from_ram != 2'd0 : from_ram == 2'd2);

            offer0_ok    <= offer0_next_ok || fill_offer0;
            spare0_ok    <= spare0_next_ok || fill_spare0;
            offer1_ok    <= offer1_next_ok || fill_offer1;
            spare1_ok    <= spare1_next_ok || fill_spare1;
        end

        // refill holes from the candidates
        offer0 <= fill_offer0 ? cand_a : offer0_next;
        offer1 <= fill_offer1 ? slot_offer1 : offer1_next;
        if (fill_spare0)
            spare0 <= slot_spare0;
        if (fill_spare1)
            spare1 <= slot_spare1;

        head1 <= keep1_ok ? keep1 : ring_first;
        head2 <= keep2_ok ? head2 : keep1_ok ? ring_first : ring_second;
    end

    // hide a slot taken in the previous cycle
    assign avail0 = took0 ? spare0_ok : offer0_ok;
    assign slot0  = took0 ? spare0 : offer0;
    assign avail1 = (took1 ? spare1_ok : offer1_ok) && !withdraw1;
    assign slot1  = took1 ? spare1 : offer1;

endmodule
