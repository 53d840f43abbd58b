// ==================================================================
// loading_control.sv   Tone list bank steering and shadow access
// ==================================================================

`default_nettype none

module loading_control (
    input  wire logic        clk,
    input  wire logic        rst_n,

    input  wire logic        active_bank,

    input  wire logic        read_valid,
    input  wire logic        read_bank,
    input  wire logic [5:0]  read_addr,
    output logic      [5:0]  read_tone,
    output logic      [11:0] read_gain,

    input  wire logic        list_req,
    input  wire logic        list_we,
    input  wire logic [5:0]  list_addr,
    input  wire logic [27:0] list_wdata,
    output logic             list_done,
    output logic      [27:0] list_rdata,

    output logic             table_enable0,
    output logic             table_write0,
    output logic      [5:0]  table_addr0,
    output logic      [27:0] table_wdata0,
    input  wire logic [27:0] table_rdata0,

    output logic             table_enable1,
    output logic             table_write1,
    output logic      [5:0]  table_addr1,
    output logic      [27:0] table_wdata1,
    input  wire logic [27:0] table_rdata1,
    input  wire logic        test_enable
);

    // ------------------------------------------------------------------
    // Shadow access register
    // ------------------------------------------------------------------

    // The access always goes to the bank that is shadow when it is taken.
    // The mapper never reads that bank until a swap, and lane_regs issues
    // nothing while a swap is pending, so the two never meet on one macro.
    logic        access_valid_q;
    logic        access_we_q;
    logic        access_bank_q;
    logic [5:0]  access_addr_q;
    logic [27:0] access_wdata_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_valid_q <= 1'b0;
        end else begin
            access_valid_q <= list_req;
        end
    end

    logic access_clk;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (list_req),
        .test_enable (test_enable),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_we_q    <= list_we;
        access_bank_q  <= !active_bank;
        access_addr_q  <= list_addr;
        access_wdata_q <= list_wdata;
    end

    // ------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------

    logic map0;
    logic map1;
    logic access0;
    logic access1;

    assign map0    = read_valid && !read_bank;
    assign map1    = read_valid && read_bank;
    assign access0 = access_valid_q && !access_bank_q && !map0;
    assign access1 = access_valid_q && access_bank_q && !map1;

    assign table_enable0 = map0 || access0;
    assign table_write0  = access0 && access_we_q;
    assign table_addr0   = map0 ? read_addr : access_addr_q;
    assign table_wdata0  = access_wdata_q;

    assign table_enable1 = map1 || access1;
    assign table_write1  = access1 && access_we_q;
    assign table_addr1   = map1 ? read_addr : access_addr_q;
    assign table_wdata1  = access_wdata_q;

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    logic        fetch_bank_q;
    logic        reply_valid_q;
    logic        reply_read_q;
    logic        reply_bank_q;
    logic        list_done_q;
    logic [27:0] list_rdata_q;

    always_ff @(posedge clk) begin
        if (read_valid) begin
            fetch_bank_q <= read_bank;
        end
    end

    assign read_tone = fetch_bank_q ? table_rdata1[5:0] : table_rdata0[5:0];
    assign read_gain = fetch_bank_q ? table_rdata1[27:16] : table_rdata0[27:16];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reply_valid_q <= 1'b0;
            list_done_q   <= 1'b0;
            list_rdata_q  <= '0;
        end else begin
            reply_valid_q <= access_valid_q;
            list_done_q   <= reply_valid_q;
            if (reply_valid_q && reply_read_q) begin
                list_rdata_q <= reply_bank_q ? table_rdata1 : table_rdata0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (access_valid_q) begin
            reply_read_q <= !access_we_q;
            reply_bank_q <= access_bank_q;
        end
    end

    assign list_done  = list_done_q;
    assign list_rdata = list_rdata_q;

endmodule

`default_nettype wire
