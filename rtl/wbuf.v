// In-flight write buffer and live image write port.
// Every accepted write takes the entry at the tail at the end of S0 and keeps
// it until the east registers load it at the end of S6, so the pipeline
// carries only the entry index. The entry in S4 is written into the live
// macros; during a commit read the commit engine can hold it for one cycle,
// and it is then written merged with the next entry of the same row.
module wbuf #(
    parameter WB_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,

    // entry load from the S0 registers
    input  wire         load,
    input  wire         load_kind,
    input  wire [63:0]  load_addr,
    input  wire [15:0]  load_rid,
    input  wire [255:0] load_data,
    input  wire [31:0]  load_strb,
    output wire [4:0]   tail,

    // S2 read for the compare data
    input  wire [4:0]   compare_index,
    output wire [255:0] compare_data,

    // S4 read for the live write and the error capture
    input  wire [4:0]   live_index,
    output wire         live_kind,
    output wire [63:0]  live_addr,
    output wire [15:0]  live_rid,

    // S6 read for the east registers
    input  wire [4:0]   east_index,
    output wire         east_kind,
    output wire [63:0]  east_addr,
    output wire [15:0]  east_rid,
    output wire [255:0] east_data,
    output wire [31:0]  east_strb,

    // live write port control
    input  wire         write_single,
    input  wire         write_hold,
    input  wire         write_merged,
    input  wire [6:0]   write_row,
    input  wire         init_write,
    input  wire [6:0]   init_row,

    output reg          live_wen,
    output reg  [6:0]   live_waddr,
    output reg  [255:0] live_wdata,
    output reg  [255:0] live_wmask
);

    localparam ENTRY_BITS = 1 + 64 + 16 + 256 + 32;

    // Tail pointer
    reg [4:0] tail_index;

    always @(posedge clk) begin
        if (rst) begin
            tail_index <= 5'd0;
        end else if (load) begin
            if (tail_index == WB_DEPTH - 1) begin
                tail_index <= 5'd0;
            end else begin
                tail_index <= tail_index + 5'd1;
            end
        end
    end

    assign tail = tail_index;

    // Entries
    wire [ENTRY_BITS*WB_DEPTH-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < WB_DEPTH; e = e + 1) begin : gen_entry
            wire            entry_clk;
            reg             kind;
            reg  [63:0]     addr;
            reg  [15:0]     rid;
            reg  [255:0]    data;
            reg  [31:0]     strb;

            clock_gate u_gate (
                .clk(clk),
                .enable(load && (tail_index == e)),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                kind <= load_kind;
                addr <= load_addr;
                rid <= load_rid;
                data <= load_data;
                strb <= load_strb;
            end

            assign entries[ENTRY_BITS*e +: ENTRY_BITS] = {kind, addr, rid, strb, data};
        end
    endgenerate

    // Read ports
    reg [ENTRY_BITS-1:0] compare_entry;
    reg [ENTRY_BITS-1:0] live_entry;
    reg [ENTRY_BITS-1:0] east_entry;
    integer k;

    always @(*) begin
        compare_entry = {ENTRY_BITS{1'b0}};
        live_entry = {ENTRY_BITS{1'b0}};
        east_entry = {ENTRY_BITS{1'b0}};
        for (k = 0; k < WB_DEPTH; k = k + 1) begin
            compare_entry = compare_entry | (entries[ENTRY_BITS*k +: ENTRY_BITS] & {ENTRY_BITS{compare_index == k[4:0]}});
            live_entry = live_entry | (entries[ENTRY_BITS*k +: ENTRY_BITS] & {ENTRY_BITS{live_index == k[4:0]}});
            east_entry = east_entry | (entries[ENTRY_BITS*k +: ENTRY_BITS] & {ENTRY_BITS{east_index == k[4:0]}});
        end
    end

    assign compare_data = compare_entry[255:0];

    wire [255:0] live_data = live_entry[255:0];
    wire [31:0]  live_strb = live_entry[287:256];
    assign live_rid = live_entry[303:288];
    assign live_addr = live_entry[367:304];
    assign live_kind = live_entry[368];

    assign east_data = east_entry[255:0];
    assign east_strb = east_entry[287:256];
    assign east_rid = east_entry[303:288];
    assign east_addr = east_entry[367:304];
    assign east_kind = east_entry[368];

    // Held entry
    wire        held_clk;
    reg [255:0] held_data;
    reg [31:0]  held_strb;

    clock_gate u_held_gate (
        .clk(clk),
        .enable(write_hold),
        .test_enable(test_mode),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk) begin
        held_data <= live_data;
        held_strb <= live_strb;
    end

    // Live write port
    // A merged write puts the held entry under the S4 entry byte by byte, so
    // the younger write wins where both have strobes.
    reg [255:0] live_bytes;
    reg [255:0] held_bytes;
    integer b;

    always @(*) begin
        for (b = 0; b < 32; b = b + 1) begin
            live_bytes[8*b +: 8] = {8{live_strb[b]}};
            held_bytes[8*b +: 8] = {8{held_strb[b]}};
        end
    end

    always @(*) begin
        if (init_write) begin
            live_wen = 1'b1;
            live_waddr = init_row;
            live_wdata = 256'd0;
            live_wmask = {256{1'b1}};
        end else if (write_merged) begin
            live_wen = 1'b1;
            live_waddr = write_row;
            live_wdata = (live_data & live_bytes) | (held_data & ~live_bytes);
            live_wmask = live_bytes | held_bytes;
        end else begin
            live_wen = write_single;
            live_waddr = write_row;
            live_wdata = live_data;
            live_wmask = live_bytes;
        end
    end

endmodule
