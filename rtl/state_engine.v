// TDISP interface states, one write port per interface with a fixed writer order
module state_engine (
    input  wire         clk,
    input  wire         rst,

    input  wire         chk_err_valid,
    input  wire [5:0]   chk_err_iface,

    input  wire         lock_valid,
    input  wire [5:0]   lock_iface,
    output wire         lock_ok,

    input  wire         op_valid,
    input  wire [1:0]   op,
    input  wire [5:0]   op_iface,
    output wire         op_ok,

    output wire [127:0] state_vec,
    output wire         any_locked
);

    localparam [1:0] CONFIG_UNLOCKED = 2'd0;
    localparam [1:0] CONFIG_LOCKED   = 2'd1;
    localparam [1:0] RUN             = 2'd2;
    localparam [1:0] ERROR           = 2'd3;

    localparam [1:0] OP_START = 2'd2;
    localparam [1:0] OP_STOP  = 2'd3;

    reg  [127:0] state;
    reg  [127:0] after_error;
    reg  [127:0] after_lock;
    reg  [127:0] next_state;
    reg  [1:0]   current;
    reg  [1:0]   lock_seen;
    reg  [1:0]   op_seen;
    reg  [63:0]  locked;
    integer      i;

    // Checker ERROR first
    always @(*) begin
        after_error = state;
        for (i = 0; i < 64; i = i + 1) begin
            current = state[2*i +: 2];
            if (chk_err_valid && (chk_err_iface == i[5:0]) && ((current == CONFIG_LOCKED) || (current == RUN))) begin
                after_error[2*i +: 2] = ERROR;
            end
        end
    end

    // Commit point on the result
    always @(*) begin
        lock_seen = after_error[2*lock_iface +: 2];
        after_lock = after_error;
        for (i = 0; i < 64; i = i + 1) begin
            if (lock_valid && (lock_iface == i[5:0]) && (after_error[2*i +: 2] == CONFIG_UNLOCKED)) begin
                after_lock[2*i +: 2] = CONFIG_LOCKED;
            end
        end
    end

    assign lock_ok = lock_valid && (lock_seen == CONFIG_UNLOCKED);

    // Responder START and STOP last
    always @(*) begin
        op_seen = after_lock[2*op_iface +: 2];
        next_state = after_lock;
        for (i = 0; i < 64; i = i + 1) begin
            if (op_valid && (op_iface == i[5:0]) && (op == OP_START) && (after_lock[2*i +: 2] == CONFIG_LOCKED)) begin
                next_state[2*i +: 2] = RUN;
            end
            if (op_valid && (op_iface == i[5:0]) && (op == OP_STOP)) begin
                next_state[2*i +: 2] = CONFIG_UNLOCKED;
            end
        end
    end

    assign op_ok = op_valid && (((op == OP_START) && (op_seen == CONFIG_LOCKED)) || (op == OP_STOP));

    always @(posedge clk) begin
        if (rst) begin
            state <= 128'd0;
        end else begin
            state <= next_state;
        end
    end

    // Locked view from the registered state, so it lines up with state_vec
    always @(*) begin
        for (i = 0; i < 64; i = i + 1) begin
            locked[i] = (state[2*i +: 2] == CONFIG_LOCKED) || (state[2*i +: 2] == RUN);
        end
    end

    assign any_locked = |locked;

    assign state_vec = state;

endmodule
