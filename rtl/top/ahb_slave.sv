module ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    output logic        access_start,
    output logic        access_write,
    output logic [9:0]  access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_rdata
);

    typedef enum logic [2:0] {
        SLAVE_IDLE,
        SLAVE_DATA,
        SLAVE_WAIT,
        SLAVE_ERROR_FIRST,
        SLAVE_ERROR_LAST
    } slave_state_t;

    slave_state_t state;
    logic         open;
    logic         transfer;
    logic         refused;
    logic         address_clk;
    logic         rdata_clk;

    // a new address phase can overlap the last cycle of a response
    assign open     = (state == SLAVE_IDLE) | (state == SLAVE_ERROR_LAST);
    assign transfer = open & ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign refused  = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:10] == 2'b01);

    assign access_start = (state == SLAVE_DATA);
    assign access_wdata = ahb_hwdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= SLAVE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            case (state)
                SLAVE_DATA: begin
                    state <= SLAVE_WAIT;
                end
                SLAVE_WAIT: begin
                    if (access_done) begin
                        if (access_error) begin
                            ahb_hresp <= 1'b1;
                            state     <= SLAVE_ERROR_FIRST;
                        end else begin
                            ahb_hreadyout <= 1'b1;
                            state         <= SLAVE_IDLE;
                        end
                    end
                end
                SLAVE_ERROR_FIRST: begin
                    ahb_hreadyout <= 1'b1;
                    state         <= SLAVE_ERROR_LAST;
                end
                default: begin
                    if (transfer) begin
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= refused;
                        if (refused) begin
                            state <= SLAVE_ERROR_FIRST;
                        end else begin
                            state <= SLAVE_DATA;
                        end
                    end else begin
                        ahb_hreadyout <= 1'b1;
                        ahb_hresp     <= 1'b0;
                        state         <= SLAVE_IDLE;
                    end
                end
            endcase
        end
    end

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        access_write   <= ahb_hwrite;
        access_address <= ahb_haddr[11:2];
    end

    // open during reset, so that the reset also acts in a simulation that
    // starts in reset
    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (((state == SLAVE_WAIT) & access_done & ~access_error) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_hrdata <= '0;
        end else begin
            ahb_hrdata <= access_rdata;
        end
    end

endmodule
