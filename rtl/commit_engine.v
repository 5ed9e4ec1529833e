// Lock commit of one interface: live rows 2i and 2i+1 into the snapshot, the
// commit point, then the copy into the shadow rows.
// Earlier writes (those that saw CONFIG_UNLOCKED in S2) are merged into the
// snapshot from S3 from the snoop start on, and own flags keep the live read
// data from overwriting them. The live rows are read only in cycles in which
// the live write port does not write the same row, so the S4 entry is held
// for one cycle when it and the S3 entry both name the row being read.
module commit_engine (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire         ready,

    // responder
    input  wire         lock_start,
    input  wire [5:0]   lock_iface,
    input  wire         lock_abort,
    input  wire         lock_drop,
    output wire         lock_busy,
    output reg          lock_done,
    output reg          lock_ok,

    // state engine lock port
    output wire         lock_state_valid,
    output wire [5:0]   lock_state_iface,
    input  wire         lock_state_ok,

    // S3 snoop
    input  wire         snoop_valid,
    input  wire [5:0]   snoop_iface,
    input  wire         snoop_block,
    input  wire [255:0] snoop_data,
    input  wire [31:0]  snoop_strb,

    // rows that the live write port will write
    input  wire         s3_row_valid,
    input  wire [6:0]   s3_row,
    input  wire         s4_row_valid,
    input  wire [6:0]   s4_row,
    output wire         live_hold,
    output reg          live_merge,

    // live read port
    output wire         live_ren,
    output wire [6:0]   live_raddr,
    input  wire [255:0] live_rdata,

    // bypass view for S2 and S3
    output wire [5:0]   commit_iface,
    output wire         bypass_window,
    output wire [511:0] snapshot,

    // shadow copy
    output wire         copy_wen,
    output wire [6:0]   copy_row,
    output wire [255:0] copy_data
);

    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] SNOOP      = 4'd1;
    localparam [3:0] READ_LOW   = 4'd2;
    localparam [3:0] READ_HIGH  = 4'd3;
    localparam [3:0] ARRIVE     = 4'd4;
    localparam [3:0] POINT      = 4'd5;
    localparam [3:0] DRAIN      = 4'd6;
    localparam [3:0] COPY_LOW   = 4'd7;
    localparam [3:0] COPY_HIGH  = 4'd8;

    reg [3:0] phase;
    reg [5:0] iface;

    wire reading = (phase == READ_LOW) || (phase == READ_HIGH);
    wire before_point = (phase == SNOOP) || reading || (phase == ARRIVE);
    wire snoop_active = before_point || (phase == POINT) || (phase == DRAIN);

    // Live read decision
    // A row is never read at the edge that writes it, because a common-row
    // access disturbs the cells (Robust Design of Embedded SRAM on
    // Deep-Submicron Low-Power SoC, Chapter 5, Section 5.2). If the S4 entry
    // writes the target row this cycle, the read waits, unless the S3 entry
    // names the row too; then the S4 entry is held and written merged with the
    // S3 entry next cycle, and the read goes now.
    wire [6:0] target_row = {iface, phase == READ_HIGH};
    wire s4_hits = s4_row_valid && (s4_row == target_row);
    wire s3_hits = s3_row_valid && (s3_row == target_row);
    wire read_now = reading && (!s4_hits || (s3_hits && !live_merge));

    assign live_ren = read_now;
    assign live_raddr = target_row;
    assign live_hold = read_now && s4_hits;

    always @(posedge clk) begin
        if (rst) begin
            live_merge <= 1'b0;
        end else begin
            live_merge <= live_hold;
        end
    end

    // Phase sequence
    always @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (lock_start && ready) begin
                        phase <= SNOOP;
                    end
                end
                SNOOP: begin
                    phase <= READ_LOW;
                end
                READ_LOW: begin
                    if (read_now) begin
                        phase <= READ_HIGH;
                    end
                end
                READ_HIGH: begin
                    if (read_now) begin
                        phase <= ARRIVE;
                    end
                end
                ARRIVE: begin
                    phase <= POINT;
                end
                POINT: begin
                    if (lock_state_ok) begin
                        phase <= DRAIN;
                    end else begin
                        phase <= IDLE;
                    end
                end
                DRAIN: begin
                    phase <= COPY_LOW;
                end
                COPY_LOW: begin
                    phase <= COPY_HIGH;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
            // The drop itself stops a commit still in ARRIVE, which the
            // registered abort would only reach at the commit point.
            if (before_point && (lock_abort || lock_drop)) begin
                phase <= IDLE;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            iface <= 6'd0;
        end else if ((phase == IDLE) && lock_start) begin
            iface <= lock_iface;
        end
    end

    // Responder handshake
    assign lock_busy = (phase != IDLE) || !ready;

    always @(posedge clk) begin
        if (rst) begin
            lock_done <= 1'b0;
            lock_ok <= 1'b0;
        end else begin
            lock_done <= (phase == COPY_HIGH) || ((phase == POINT) && !lock_state_ok);
            if (phase == POINT) begin
                lock_ok <= lock_state_ok;
            end
        end
    end

    // Commit point
    assign lock_state_valid = (phase == POINT);
    assign lock_state_iface = iface;

    // Snapshot merge
    // A snooped S3 write wins over read data arriving in the same cycle, and
    // read data fills only the bytes that no snooped write has set since the
    // snoop started.
    reg  [1:0]   arrive;
    reg  [63:0]  own;
    reg  [511:0] next_snapshot;
    reg  [63:0]  snoop_bytes;
    reg  [1:0]   row_update;
    integer      h;
    integer      b;

    always @(posedge clk) begin
        if (rst) begin
            arrive <= 2'b00;
        end else begin
            arrive[0] <= read_now && (phase == READ_LOW);
            arrive[1] <= read_now && (phase == READ_HIGH);
        end
    end

    wire snoop_hit = snoop_active && snoop_valid && (snoop_iface == iface);

    wire [511:0] snapshot_data;

    always @(*) begin
        for (h = 0; h < 2; h = h + 1) begin
            for (b = 0; b < 32; b = b + 1) begin
                snoop_bytes[32*h + b] = snoop_hit && (snoop_block == h[0]) && snoop_strb[b];
                if (snoop_bytes[32*h + b]) begin
                    next_snapshot[256*h + 8*b +: 8] = snoop_data[8*b +: 8];
                end else if (arrive[h] && !own[32*h + b]) begin
                    next_snapshot[256*h + 8*b +: 8] = live_rdata[8*b +: 8];
                end else begin
                    next_snapshot[256*h + 8*b +: 8] = snapshot_data[256*h + 8*b +: 8];
                end
            end
            row_update[h] = (snoop_hit && (snoop_block == h[0])) || arrive[h];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            own <= 64'd0;
        end else if (phase == SNOOP) begin
            own <= snoop_bytes;
        end else begin
            own <= own | snoop_bytes;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : gen_row
            wire        row_clk;
            reg [255:0] row_data;

            clock_gate u_gate (
                .clk(clk),
                .enable(row_update[g]),
                .test_enable(test_mode),
                .gated_clk(row_clk)
            );

            always @(posedge row_clk) begin
                row_data <= next_snapshot[256*g +: 256];
            end

            assign snapshot_data[256*g +: 256] = row_data;
        end
    endgenerate

    assign snapshot = snapshot_data;

    // Bypass window
    // Later writes in S2 from the cycle after the commit point to the last
    // copy cycle compare against the snapshot, because the shadow rows are
    // not written until then.
    assign commit_iface = iface;
    assign bypass_window = (phase == DRAIN) || (phase == COPY_LOW) || (phase == COPY_HIGH);

    // Shadow copy
    assign copy_wen = (phase == COPY_LOW) || (phase == COPY_HIGH);
    assign copy_row = {iface, phase == COPY_HIGH};
    assign copy_data = (phase == COPY_HIGH) ? snapshot_data[511:256] : snapshot_data[255:0];

endmodule
