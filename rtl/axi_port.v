// AXI4-Lite slave channel registers, in the clk_axi domain.
// A write goes to the register file once both AW and W are held, and a read once AR is
// taken. Each flips a request toggle, and the register file answers by flipping its own
// toggle, which loads BVALID or RVALID at the next clk_axi edge. One write and one read can
// be in flight. The readies fall once a core reset is pending, a full clk_axi cycle or
// more before the core reset asserts, so nothing is taken while the core is in reset.
module axi_port (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_next,
    input  wire        core_rst,
    input  wire        core_rst_pending,
    input  wire        test_mode,

    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [11:0] axi_awaddr,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output reg  [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    input  wire [11:0] axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output reg  [1:0]  axi_rresp,

    output reg         write_req,
    output reg  [11:2] write_addr,
    output reg  [31:0] write_data,
    output reg  [3:0]  write_strb,
    input  wire        write_ack,
    input  wire        write_slverr,
    output reg         read_req,
    output reg  [11:2] read_addr,
    input  wire        read_ack,
    input  wire        read_slverr,
    input  wire [31:0] read_data
);

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    // Answer toggles as last seen
    reg write_done;
    reg read_done;

    always @(posedge clk) begin
        write_done <= write_ack;
        read_done <= read_ack;
    end

    // Write channels
    reg aw_full;
    reg w_full;
    reg write_wait;
    reg write_spoiled;

    wire aw_take = axi_awvalid & axi_awready;
    wire w_take = axi_wvalid & axi_wready;
    wire aw_have = aw_full | aw_take;
    wire w_have = w_full | w_take;
    wire write_complete = aw_have & w_have;
    wire write_answer = write_wait & (write_ack != write_done);
    wire b_take = axi_bvalid & axi_bready;

    // A write that was half taken when the core reset came is answered here with SLVERR
    // once its other half arrives, because the register file it was meant for has gone.
    wire write_issue = write_complete & ~write_spoiled;
    wire write_refuse = write_complete & write_spoiled;

    wire aw_full_next = aw_have & ~w_have;
    wire w_full_next = w_have & ~aw_have;
    wire write_wait_next = (write_wait & ~write_answer) | write_issue;
    wire bvalid_next = (axi_bvalid & ~b_take) | write_answer | write_refuse;

    always @(posedge clk) begin
        if (rst) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            write_wait <= 1'b0;
            write_spoiled <= 1'b0;
            write_req <= 1'b0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_bresp <= RESP_OKAY;
        end else begin
            aw_full <= aw_full_next;
            w_full <= w_full_next;
            write_wait <= write_wait_next;
            write_spoiled <= (aw_full_next | w_full_next) & (write_spoiled | core_rst);
            if (write_issue) begin
                write_req <= ~write_req;
            end
            axi_awready <= ~core_rst_pending & ~rst_next & ~aw_full_next & ~write_wait_next & ~bvalid_next;
            axi_wready <= ~core_rst_pending & ~rst_next & ~w_full_next & ~write_wait_next & ~bvalid_next;
            axi_bvalid <= bvalid_next & ~rst_next;
            if (write_answer) begin
                axi_bresp <= write_slverr ? RESP_SLVERR : RESP_OKAY;
            end else if (write_refuse) begin
                axi_bresp <= RESP_SLVERR;
            end
        end
    end

    // Write address and data registers
    wire aw_clock;
    wire w_clock;

    clock_gate u_aw_gate (
        .clk(clk),
        .enable(aw_take),
        .test_enable(test_mode),
        .gated_clk(aw_clock)
    );

    clock_gate u_w_gate (
        .clk(clk),
        .enable(w_take),
        .test_enable(test_mode),
        .gated_clk(w_clock)
    );

    always @(posedge aw_clock) begin
        write_addr <= axi_awaddr[11:2];
    end

    always @(posedge w_clock) begin
        write_data <= axi_wdata;
        write_strb <= axi_wstrb;
    end

    // Read channels
    reg read_wait;

    wire ar_take = axi_arvalid & axi_arready;
    wire read_answer = read_wait & (read_ack != read_done);
    wire r_take = axi_rvalid & axi_rready;
    wire read_wait_next = (read_wait & ~read_answer) | ar_take;
    wire rvalid_next = (axi_rvalid & ~r_take) | read_answer;

    always @(posedge clk) begin
        if (rst) begin
            read_wait <= 1'b0;
            read_req <= 1'b0;
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
        end else begin
            read_wait <= read_wait_next;
            if (ar_take) begin
                read_req <= ~read_req;
            end
            axi_arready <= ~core_rst_pending & ~rst_next & ~read_wait_next & ~rvalid_next;
            axi_rvalid <= rvalid_next & ~rst_next;
        end
    end

    // Read address and data registers
    wire ar_clock;
    wire r_clock;

    clock_gate u_ar_gate (
        .clk(clk),
        .enable(ar_take),
        .test_enable(test_mode),
        .gated_clk(ar_clock)
    );

    clock_gate u_r_gate (
        .clk(clk),
        .enable(rst | read_answer),
        .test_enable(test_mode),
        .gated_clk(r_clock)
    );

    always @(posedge ar_clock) begin
        read_addr <= axi_araddr[11:2];
    end

    always @(posedge r_clock) begin
        if (rst) begin
            axi_rdata <= 32'h0000_0000;
            axi_rresp <= RESP_OKAY;
        end else begin
            axi_rdata <= read_data;
            axi_rresp <= read_slverr ? RESP_SLVERR : RESP_OKAY;
        end
    end

endmodule
