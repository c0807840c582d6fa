// AHB-Lite register file on HCLK, with the staging registers, the applied
// set and the HCLK side of the handshake to the core. Writes complete with
// no wait state unless a handshake is in flight, register reads take one wait
// state so that HRDATA leaves a flop, and a STAT read holds until its own
// handshake brings the value back.
module hist_ahb_regs #(
    parameter CHANNELS   = 8,
    parameter HYPOTHESES = 4
) (
    input  wire                                    HCLK,
    input  wire                                    HRESETn,
    input  wire                                    HSEL,
    input  wire                                    HWRITE,
    input  wire                                    HREADY,
    input  wire [11:0]                             HADDR,
    input  wire [1:0]                              HTRANS,
    input  wire [31:0]                             HWDATA,
    output reg  [31:0]                             HRDATA,
    output reg                                     HREADYOUT,
    output reg                                     HRESP,
    input  wire                                    scan_en,
    output reg                                     req,
    output reg  [1:0]                              command,
    output reg  [2:0]                              command_channel,
    output reg  [3:0]                              command_index,
    input  wire                                    ack,
    input  wire                                    reload_request,
    input  wire                                    core_rst_n,
    input  wire                                    core_ready,
    input  wire [31:0]                             read_data,
    output wire [CHANNELS*(16*HYPOTHESES+19)-1:0]  applied
);

    localparam RATE_BITS     = 16 * HYPOTHESES;
    localparam SETTINGS_BITS = RATE_BITS + 19;

    localparam [31:0] ID_VALUE   = 32'h5A48_0800 + HYPOTHESES;
    localparam [15:0] SEED_RESET = 16'hACE1;

    localparam COMMAND_APPLY    = 2'd0;
    localparam COMMAND_SNAPSHOT = 2'd1;
    localparam COMMAND_READ     = 2'd2;

    localparam [4:0] WORD_SEED   = 5'd6;
    localparam [4:0] WORD_DITHER = 5'd7;

    localparam STATE_IDLE        = 3'd0;
    localparam STATE_WRITE       = 3'd1;
    localparam STATE_WRITE_HOLD  = 3'd2;
    localparam STATE_READ        = 3'd3;
    localparam STATE_STAT_LAUNCH = 3'd4;
    localparam STATE_STAT_WAIT   = 3'd5;
    localparam STATE_ERROR       = 3'd6;

    // Core levels
    wire ack_synced;
    wire reload_synced;
    wire core_rst_n_synced;
    wire ready_synced;

    hist_sync #(
        .WIDTH(4)
    ) u_core_sync (
        .clk     (HCLK),
        .async_in({core_ready, core_rst_n, reload_request, ack}),
        .sync_out({ready_synced, core_rst_n_synced, reload_synced, ack_synced})
    );

    wire core_in_reset = ~core_rst_n_synced;

    // Address phase
    wire take             = HSEL & HREADY & HTRANS[1];
    wire accept           = take & HREADYOUT;
    wire address_apply    = (HADDR[11:2] == 10'h002);
    wire address_snapshot = (HADDR[11:2] == 10'h003);
    wire address_block    = ~HADDR[11] & (HADDR[10:7] >= 4'd2) & (HADDR[10:7] <= 4'd9);
    wire address_stat     = address_block & HADDR[6];

    reg  [11:2] data_address;
    reg         data_apply;
    reg         data_snapshot;
    reg         data_block;

    always @(posedge HCLK) begin
        if (accept) begin
            data_address  <= HADDR[11:2];
            data_apply    <= address_apply;
            data_snapshot <= address_snapshot;
            data_block    <= address_block;
        end
    end

    wire [2:0] data_channel = data_address[9:7] - 3'd2;
    wire [4:0] data_word    = data_address[6:2];

    // Handshake launch
    // A reload waits while an APPLY or SNAPSHOT write commits, and a write
    // is granted only when no handshake starts on the same edge, so every
    // launch finds the handshake idle.
    reg  [2:0] state;
    wire       handshake_idle  = ~req & ~ack_synced;
    wire       write_commit    = HRESETn & (state == STATE_WRITE);
    wire       handshake_write = data_apply | data_snapshot;
    wire       commit_launch   = write_commit & handshake_write & handshake_idle & ~core_in_reset;
    wire       reload_launch   = HRESETn & reload_synced & handshake_idle & ~core_in_reset & ~((state == STATE_WRITE) & handshake_write);
    wire       stat_launch     = HRESETn & (state == STATE_STAT_LAUNCH) & handshake_idle & ~core_in_reset & ~reload_launch;
    wire       launch          = commit_launch | reload_launch | stat_launch;
    wire       write_grant     = core_in_reset | (handshake_idle & ~launch);

    // HRESETn is left out on purpose: req falls only on ack or a core reset
    // that HCLK samples, so a started handshake ends with exactly one copy.
    always @(posedge HCLK) begin
        if (launch) begin
            req <= 1'b1;
        end else if (ack_synced | core_in_reset) begin
            req <= 1'b0;
        end
    end

    always @(posedge HCLK) begin
        if (launch) begin
            if (stat_launch) begin
                command <= COMMAND_READ;
            end else if (commit_launch & data_snapshot) begin
                command <= COMMAND_SNAPSHOT;
            end else begin
                command <= COMMAND_APPLY;
            end
        end
    end

    always @(posedge HCLK) begin
        if (stat_launch) begin
            command_channel <= data_channel;
            command_index   <= data_address[5:2];
        end
    end

    // Transfer state
    reg [2:0] state_next;
    reg       ready_next;
    reg       error_next;

    always @(*) begin
        state_next = state;
        ready_next = 1'b0;
        error_next = 1'b0;
        case (state)
            STATE_IDLE, STATE_WRITE: begin
                state_next = STATE_IDLE;
                ready_next = 1'b1;
                if (accept) begin
                    if (HWRITE) begin
                        if (core_in_reset & address_snapshot) begin
                            state_next = STATE_ERROR;
                            ready_next = 1'b0;
                            error_next = 1'b1;
                        end else if (write_grant) begin
                            state_next = STATE_WRITE;
                        end else begin
                            state_next = STATE_WRITE_HOLD;
                            ready_next = 1'b0;
                        end
                    end else if (address_stat) begin
                        state_next = core_in_reset ? STATE_ERROR : STATE_STAT_LAUNCH;
                        ready_next = 1'b0;
                        error_next = core_in_reset;
                    end else begin
                        state_next = STATE_READ;
                        ready_next = 1'b0;
                    end
                end
            end
            STATE_WRITE_HOLD: begin
                if (core_in_reset & data_snapshot) begin
                    state_next = STATE_ERROR;
                    error_next = 1'b1;
                end else if (write_grant) begin
                    state_next = STATE_WRITE;
                    ready_next = 1'b1;
                end
            end
            STATE_READ: begin
                state_next = STATE_IDLE;
                ready_next = 1'b1;
            end
            STATE_STAT_LAUNCH: begin
                if (core_in_reset) begin
                    state_next = STATE_ERROR;
                    error_next = 1'b1;
                end else if (stat_launch) begin
                    state_next = STATE_STAT_WAIT;
                end
            end
            STATE_STAT_WAIT: begin
                if (core_in_reset) begin
                    state_next = STATE_ERROR;
                    error_next = 1'b1;
                end else if (ack_synced) begin
                    state_next = STATE_IDLE;
                    ready_next = 1'b1;
                end
            end
            // Second cycle of an ERROR response
            default: begin
                state_next = STATE_IDLE;
                ready_next = 1'b1;
                error_next = 1'b1;
            end
        endcase
    end

    always @(posedge HCLK) begin
        if (!HRESETn) begin
            state     <= STATE_IDLE;
            HREADYOUT <= 1'b1;
            HRESP     <= 1'b0;
        end else begin
            state     <= state_next;
            HREADYOUT <= ready_next;
            HRESP     <= error_next;
        end
    end

    // Staging registers and applied set
    // Under HRESETn the applied set keeps its values only while an APPLY is
    // in flight. A SNAPSHOT or READ in flight does not protect it, because the
    // core never samples the applied set for those.
    wire staging_write   = write_commit & data_block;
    wire apply_load      = write_commit & data_apply;
    wire apply_in_flight = (req | ack_synced) & (command == COMMAND_APPLY);
    wire applied_enable  = apply_load | (~HRESETn & ~apply_in_flight);

    wire [CHANNELS*SETTINGS_BITS-1:0] staging;

    genvar c;
    genvar h;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : gen_settings
            localparam [2:0] CHANNEL_NUMBER = c;

            wire                     channel_write = staging_write & (data_channel == CHANNEL_NUMBER);
            wire [RATE_BITS-1:0]     rate;
            reg  [15:0]              seed;
            reg  [2:0]               dither;
            reg  [SETTINGS_BITS-1:0] applied_value;
            wire                     seed_clk;
            wire                     dither_clk;
            wire                     applied_clk;

            for (h = 0; h < HYPOTHESES; h = h + 1) begin : gen_rate
                localparam [4:0] WORD_RATE = h;

                reg  [15:0] value;
                wire        rate_clk;

                hist_clock_gate u_rate_gate (
                    .clk        (HCLK),
                    .enable     (~HRESETn | (channel_write & (data_word == WORD_RATE))),
                    .test_enable(scan_en),
                    .gated_clk  (rate_clk)
                );

                always @(posedge rate_clk) begin
                    if (!HRESETn) begin
                        value <= 16'd0;
                    end else begin
                        value <= HWDATA[15:0];
                    end
                end

                assign rate[16*h +: 16] = value;
            end

            hist_clock_gate u_seed_gate (
                .clk        (HCLK),
                .enable     (~HRESETn | (channel_write & (data_word == WORD_SEED))),
                .test_enable(scan_en),
                .gated_clk  (seed_clk)
            );

            always @(posedge seed_clk) begin
                if (!HRESETn) begin
                    seed <= SEED_RESET;
                end else begin
                    seed <= HWDATA[15:0];
                end
            end

            hist_clock_gate u_dither_gate (
                .clk        (HCLK),
                .enable     (~HRESETn | (channel_write & (data_word == WORD_DITHER))),
                .test_enable(scan_en),
                .gated_clk  (dither_clk)
            );

            always @(posedge dither_clk) begin
                if (!HRESETn) begin
                    dither <= 3'd0;
                end else begin
                    dither <= HWDATA[2:0];
                end
            end

            hist_clock_gate u_applied_gate (
                .clk        (HCLK),
                .enable     (applied_enable),
                .test_enable(scan_en),
                .gated_clk  (applied_clk)
            );

            always @(posedge applied_clk) begin
                if (!HRESETn) begin
                    applied_value <= {3'd0, SEED_RESET, {RATE_BITS{1'b0}}};
                end else begin
                    applied_value <= {dither, seed, rate};
                end
            end

            assign staging[SETTINGS_BITS*c +: SETTINGS_BITS] = {dither, seed, rate};
            assign applied[SETTINGS_BITS*c +: SETTINGS_BITS] = applied_value;
        end
    endgenerate

    // Register read
    wire [SETTINGS_BITS-1:0] selected = staging[SETTINGS_BITS*data_channel +: SETTINGS_BITS];
    reg  [31:0]              register_value;
    integer                  hypothesis;

    always @(*) begin
        register_value = 32'd0;
        if (data_block) begin
            for (hypothesis = 0; hypothesis < HYPOTHESES; hypothesis = hypothesis + 1) begin
                if (data_word == hypothesis[4:0]) begin
                    register_value[15:0] = selected[16*hypothesis +: 16];
                end
            end
            if (data_word == WORD_SEED) begin
                register_value[15:0] = selected[RATE_BITS +: 16];
            end
            if (data_word == WORD_DITHER) begin
                register_value[2:0] = selected[RATE_BITS+16 +: 3];
            end
        end else if (data_address == 10'h000) begin
            register_value = ID_VALUE;
        end else if (data_address == 10'h001) begin
            register_value[2:0] = {ready_synced, core_in_reset, req | ack_synced};
        end
    end

    // Read data
    // read_data is the core's holding register. The core loads it on the
    // edge that raises ack and keeps it until the handshake ends. HRDATA
    // takes it two edges after the first synchroniser stage has caught ack.
    always @(posedge HCLK) begin
        if (state == STATE_READ) begin
            HRDATA <= register_value;
        end else if ((state == STATE_STAT_WAIT) & ack_synced) begin
            HRDATA <= read_data;
        end
    end

endmodule
