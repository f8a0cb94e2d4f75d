module corr_delay_line (
    input  wire         clk,
    input  wire         clk_gated,
    input  wire         rst_n,
    input  wire         advance,
    input  wire         scan_en,
    input  wire [15:0]  sample,
    input  wire [30:0]  code,
    output wire [247:0] taps_i,
    output wire [247:0] taps_q,
    output wire [30:0]  tap_code
);

    // The samples stay where they are written: 120 rows of 16 bits, row 4 * slot + bank, one row
    // written a cycle under its own clock gate. The row about to be written holds the sample of
    // chip 0, so the bank of the next write holds chips 0 to 29 and the code is turned against
    // the slots. The write position is reset, so that four-state simulation knows it; the words
    // are not, and after a reset the line holds new words only after 121 edges, which the
    // sequencer waits for before a block.

    // next write position
    reg [1:0] bank;
    reg [4:0] slot;

    wire last_bank = (bank == 2'd3);
    wire last_slot = (slot >= 5'd29);

    always @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n) begin
            bank <= 2'd0;
            slot <= 5'd0;
        end else begin
            bank <= bank + 2'd1;
            if (last_bank) begin
                slot <= last_slot ? 5'd0 : slot + 5'd1;
            end
        end
    end

    // write enables
    wire [3:0]  bank_write;
    wire [3:0]  bank_load;
    wire [29:0] slot_write;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_decode
            assign bank_write[b] = advance & (bank == b);
            assign bank_load[b] = advance & (bank == ((b + 3) % 4));
        end
    endgenerate

    genvar s;
    generate
        for (s = 0; s < 30; s = s + 1) begin : slot_decode
            assign slot_write[s] = (slot == s);
        end
    endgenerate

    // Each bank takes the sample one write ahead into a register of its own, so that the data
    // pins of a bank's rows change once in four cycles rather than every cycle. The register of
    // the next write's bank holds the newest sample, chip 30.
    wire [63:0] held;

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_sample
            wire       bank_clk;
            reg [15:0] value;

            clock_gate u_clock_gate (
                .clk_in      (clk),
                .enable      (bank_load[b]),
                .test_enable (scan_en),
                .clk_out     (bank_clk)
            );

            always @(posedge bank_clk) begin
                value <= sample;
            end

            assign held[16*b+15:16*b] = value;
        end
    endgenerate

    // rows
    wire [1919:0] rows;

    genvar r;
    generate
        for (r = 0; r < 120; r = r + 1) begin : row
            wire       row_clk;
            reg [15:0] value;

            clock_gate u_clock_gate (
                .clk_in      (clk),
                .enable      (bank_write[r % 4] & slot_write[r / 4]),
                .test_enable (scan_en),
                .clk_out     (row_clk)
            );

            always @(posedge row_clk) begin
                value <= held[16*(r%4)+15:16*(r%4)];
            end

            assign rows[16*r+15:16*r] = value;
        end
    endgenerate

    // taps: slot s of the bank of the next write, then the newest sample
    generate
        for (s = 0; s < 30; s = s + 1) begin : tap
            reg [15:0] selected;

            always @(*) begin
                case (bank)
                    2'd0: selected = rows[16*(4*s)+15:16*(4*s)];
                    2'd1: selected = rows[16*(4*s+1)+15:16*(4*s+1)];
                    2'd2: selected = rows[16*(4*s+2)+15:16*(4*s+2)];
                    default: selected = rows[16*(4*s+3)+15:16*(4*s+3)];
                endcase
            end

            assign taps_i[8*s+7:8*s] = selected[7:0];
            assign taps_q[8*s+7:8*s] = selected[15:8];
        end
    endgenerate

    reg [15:0] newest;

    always @(*) begin
        case (bank)
            2'd0: newest = held[15:0];
            2'd1: newest = held[31:16];
            2'd2: newest = held[47:32];
            default: newest = held[63:48];
        endcase
    end

    assign taps_i[247:240] = newest[7:0];
    assign taps_q[247:240] = newest[15:8];

    // slot s carries chip (s - slot) mod 30, so the code turns left by the slot
    wire [29:0] turn_1  = slot[0] ? {code[28:0], code[29]} : code[29:0];
    wire [29:0] turn_2  = slot[1] ? {turn_1[27:0], turn_1[29:28]} : turn_1;
    wire [29:0] turn_4  = slot[2] ? {turn_2[25:0], turn_2[29:26]} : turn_2;
    wire [29:0] turn_8  = slot[3] ? {turn_4[21:0], turn_4[29:22]} : turn_4;
    wire [29:0] turn_16 = slot[4] ? {turn_8[13:0], turn_8[29:14]} : turn_8;

    assign tap_code = {code[30], turn_16};

endmodule
