// The four pockets of one channel, with pocket 1 also built as the surviving mutant
module pocket_quad (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire [3:0]   sweep_start,
    input  wire [255:0] sweep_data,
    input  wire [3:0]   sweep_saturated
);

    // The bank pipes are left out and their outputs are free inputs, which covers
    // every bank pipe. Both builds of pocket 1 share their inputs because the mutant
    // leaves the sweep outputs that feed the bank pipe unchanged (asserted below).
    wire [3:0]  sweep_read;
    wire [3:0]  sweep_init;
    wire [27:0] sweep_addr;
    wire [3:0]  banks_cleared;

    wire [6:0]  addr_mutant;
    wire        read_mutant;
    wire        init_mutant;
    wire        cleared_mutant;

    // Pockets
    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : gen_pocket
            hist_readout u_readout (
                .core_clk(core_clk), .rst_n(rst_n),
                .sweep_start(sweep_start[h]), .sweep_data(sweep_data[64*h +: 64]),
                .sweep_saturated(sweep_saturated[h]),
                .sweep_read(sweep_read[h]), .sweep_init(sweep_init[h]), .sweep_addr(sweep_addr[7*h +: 7]),
                .banks_cleared(banks_cleared[h]),
                .result_valid(), .result_sum(), .result_start(), .result_counts(), .result_background(),
                .result_saturated());
        end
    endgenerate

    hist_readout_mutant u_pocket_1_mutant (
        .core_clk(core_clk), .rst_n(rst_n),
        .sweep_start(sweep_start[1]), .sweep_data(sweep_data[127:64]), .sweep_saturated(sweep_saturated[1]),
        .sweep_read(read_mutant), .sweep_init(init_mutant), .sweep_addr(addr_mutant),
        .banks_cleared(cleared_mutant),
        .result_valid(), .result_sum(), .result_start(), .result_counts(), .result_background(),
        .result_saturated());

    // Channel flag, as hist_channel reduces it
    wire [3:0] cleared_with_mutant;
    wire       channel_cleared;
    wire       channel_cleared_mutant;

    assign cleared_with_mutant = {banks_cleared[3:2], cleared_mutant, banks_cleared[0]};
    assign channel_cleared = &banks_cleared;
    assign channel_cleared_mutant = &cleared_with_mutant;

    // First reset
    // Registers power up free, so nothing is compared before the first reset.
    reg reset_seen = 1'b0;

    initial assume (!rst_n);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Properties
    always @(*) begin
        if (reset_seen) begin
            assert (banks_cleared == {4{banks_cleared[0]}});
            assert ({sweep_read[1], sweep_init[1], sweep_addr[13:7]} == {read_mutant, init_mutant, addr_mutant});
            assert (channel_cleared == channel_cleared_mutant);
        end
    end

endmodule
