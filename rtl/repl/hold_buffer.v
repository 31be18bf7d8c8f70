// Hold buffer banks
module hold_buffer (
    input  wire         clk,

    input  wire         wr_en,
    input  wire [5:0]   wr_slot,
    input  wire [6:0]   wr_word,
    input  wire [127:0] wr_data,

    input  wire         rd_en,
    input  wire [5:0]   rd_slot,
    input  wire [6:0]   rd_word,
    output wire [127:0] rd_data
);

    wire [127:0] bank_data [0:11];

    // Banks that are not read give zero, so an OR selects the read bank.
    // Every bank output is registered once more, because a block RAM without
    // its output register is slow, and the OR is left for the reader's cycle.
    // Reads never meet writes of the same slot, because copies out of a slot
    // wait for its hold copy to finish.
    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : bank
            (* no_rw_check *)
            reg [127:0] mem [0:511];
            reg [127:0] q, q_out;

            always @(posedge clk)
                if (wr_en && wr_slot[5:2] == b)
                    mem[{wr_slot[1:0], wr_word}] <= wr_data;

            always @(posedge clk)
                if (rd_en && rd_slot[5:2] == b)
                    q <= mem[{rd_slot[1:0], rd_word}];
                else
                    q <= 128'd0;

            always @(posedge clk)
                q_out <= q;

            assign bank_data[b] = q_out;
        end
    endgenerate

    // combine banks
    reg [127:0] any_bank;
    integer     k;

    always @(*) begin
        any_bank = 128'd0;
        for (k = 0; k < 12; k = k + 1)
            any_bank = any_bank | bank_data[k];
    end

    assign rd_data = any_bank;

endmodule
