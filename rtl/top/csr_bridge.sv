module csr_bridge (
    input  logic             scan_en,
    input  logic             scan_mode,

    input  logic             fabric_clk,
    input  logic             fabric_rst_n,
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             core_pin_rst_n,

    input  logic             access_start,
    input  logic             access_write,
    input  logic [9:0]       access_address,
    input  logic [31:0]      access_wdata,
    output logic             access_done,
    output logic             access_error,
    output logic [31:0]      access_rdata,

    output logic             reg_request,
    output logic             reg_write,
    output logic [7:0]       reg_address,
    output logic [15:0]      reg_wdata,
    input  logic             reg_ack,
    input  logic [31:0]      reg_rdata,

    output logic [3:0]       csr_req,
    output logic             csr_write,
    output logic [7:0]       csr_addr,
    output logic [31:0]      csr_wdata,
    input  logic [3:0]       csr_ack,
    input  logic [3:0][31:0] csr_rdata
);

    // crossing signals
    logic        request_fabric;
    logic        request_tag;
    logic        held_write;
    logic [9:0]  held_address;
    logic [31:0] held_wdata;
    logic        ack_core;
    logic        ack_tag;
    logic [31:0] ack_rdata;
    logic        fabric_released;
    logic        fabric_running;

    // fabric half

    // The core reset reaches this side through a reset synchronizer and a
    // second synchronizer, so that both of its edges are synchronous here.
    // After a fabric reset core_in_reset reads low for two edges, but no
    // request is raised until core_running shows the core half out of
    // reset, so an access in the core reset still ends with ERROR.
    logic core_reset_fabric_n;
    logic core_in_reset;
    logic core_running;
    logic ack_fabric;

    reset_sync u_core_reset_fabric (
        .clk        (fabric_clk),
        .rst_n      (core_pin_rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_reset_fabric_n)
    );

    synchronizer u_core_reset_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (~core_reset_fabric_n),
        .q     (core_in_reset)
    );

    // The core half takes the fabric reset from this register, not from the
    // pin, so that the pin is timed only as an input of fabric_clk and the
    // crossing starts at a flop. The pin is released on a fabric_clk edge.
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            fabric_released <= 1'b0;
        end else begin
            fabric_released <= 1'b1;
        end
    end

    synchronizer u_core_running_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (fabric_running),
        .q     (core_running)
    );

    synchronizer u_ack_sync (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (ack_core),
        .q     (ack_fabric)
    );

    typedef enum logic [1:0] {
        FABRIC_IDLE,
        FABRIC_WAIT,
        FABRIC_RETRY
    } fabric_state_t;

    fabric_state_t fabric_state;
    logic          fabric_hold_clk;
    logic          fabric_rdata_clk;
    logic          ack_matches;

    assign ack_matches = ack_fabric & (ack_tag == request_tag);

    // A request is raised only after the acknowledge of the one before has
    // fallen and while the core half runs. An acknowledge with the wrong tag
    // answers an older request: the request is dropped to finish that
    // handshake and raised again.
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            fabric_state   <= FABRIC_IDLE;
            request_fabric <= 1'b0;
            request_tag    <= 1'b0;
            access_done    <= 1'b0;
            access_error   <= 1'b0;
        end else begin
            access_done  <= 1'b0;
            access_error <= 1'b0;
            case (fabric_state)
                FABRIC_IDLE: begin
                    if (access_start) begin
                        if (core_in_reset) begin
                            access_done  <= 1'b1;
                            access_error <= 1'b1;
                        end else begin
                            request_tag <= ~request_tag;
                            if (ack_fabric || !core_running) begin
                                fabric_state <= FABRIC_RETRY;
                            end else begin
                                request_fabric <= 1'b1;
                                fabric_state   <= FABRIC_WAIT;
                            end
                        end
                    end
                end
                FABRIC_WAIT: begin
                    if (core_in_reset) begin
                        request_fabric <= 1'b0;
                        access_done    <= 1'b1;
                        access_error   <= 1'b1;
                        fabric_state   <= FABRIC_IDLE;
                    end else if (ack_matches) begin
                        request_fabric <= 1'b0;
                        access_done    <= 1'b1;
                        fabric_state   <= FABRIC_IDLE;
                    end else if (ack_fabric) begin
                        request_fabric <= 1'b0;
                        fabric_state   <= FABRIC_RETRY;
                    end
                end
                default: begin
                    if (core_in_reset) begin
                        access_done  <= 1'b1;
                        access_error <= 1'b1;
                        fabric_state <= FABRIC_IDLE;
                    end else if (!ack_fabric && core_running) begin
                        request_fabric <= 1'b1;
                        fabric_state   <= FABRIC_WAIT;
                    end
                end
            endcase
        end
    end

    clock_gate u_fabric_hold_gate (
        .clk         (fabric_clk),
        .enable      (access_start & (fabric_state == FABRIC_IDLE)),
        .test_enable (scan_en),
        .gated_clk   (fabric_hold_clk)
    );

    always_ff @(posedge fabric_hold_clk) begin
        held_write   <= access_write;
        held_address <= access_address;
        held_wdata   <= access_wdata;
    end

    clock_gate u_fabric_rdata_gate (
        .clk         (fabric_clk),
        .enable      ((fabric_state == FABRIC_WAIT) & ack_matches),
        .test_enable (scan_en),
        .gated_clk   (fabric_rdata_clk)
    );

    always_ff @(posedge fabric_rdata_clk) begin
        access_rdata <= ack_rdata;
    end

    // core half

    // fabric_running is low in either reset, and the fabric half reads it
    // back as core_running
    logic request_core;

    synchronizer u_fabric_reset_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (fabric_released),
        .q     (fabric_running)
    );

    synchronizer u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request_fabric),
        .q     (request_core)
    );

    // lane answers, captured at the partition boundary
    logic [3:0]       lane_ack;
    logic [3:0][31:0] lane_rdata;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lane_ack <= '0;
        end else begin
            lane_ack <= csr_ack;
        end
    end

    for (genvar n = 0; n < 4; n++) begin : lane_capture
        logic        capture_clk;
        logic [31:0] rdata;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (csr_ack[n]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            rdata <= csr_rdata[n];
        end

        assign lane_rdata[n] = rdata;
    end

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_ISSUE,
        CORE_WAIT,
        CORE_ACK
    } core_state_t;

    core_state_t core_state;
    logic [3:0]  settle;
    logic        armed;
    logic        accept;
    logic        lane_busy;
    logic        finish;
    logic [31:0] finish_rdata;
    logic        access_clk;
    logic        ack_data_clk;
    logic        access_tag;
    logic        access_write_core;
    logic [9:0]  access_address_core;
    logic [31:0] access_wdata_core;
    logic        access_lane;
    logic [1:0]  lane_index;

    // After a core reset no request is taken for 15 cycles, which is longer
    // than the fabric side needs to see that reset and refuse the access in
    // hand, and then only once the request line has been seen low. So an
    // access that ends with ERROR is never carried out after the reset.
    assign accept = (core_state == CORE_IDLE) & (settle == 4'hF) & armed & request_core & ~lane_busy & fabric_running;

    clock_gate u_access_gate (
        .clk         (core_clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write_core   <= held_write;
        access_address_core <= held_address;
        access_wdata_core   <= held_wdata;
        access_tag          <= request_tag;
    end

    assign access_lane = access_address_core[9];
    assign lane_index  = access_address_core[8:7];

    assign reg_request = (core_state == CORE_ISSUE) & ~access_lane & fabric_running;
    assign reg_write   = access_write_core;
    assign reg_address = access_address_core[7:0];
    assign reg_wdata   = access_wdata_core[15:0];

    assign csr_write = access_write_core;
    assign csr_addr  = {1'b0, access_address_core[6:0]};
    assign csr_wdata = access_wdata_core;

    assign finish       = (core_state == CORE_WAIT) & (access_lane ? lane_ack[lane_index] : reg_ack);
    assign finish_rdata = access_lane ? lane_rdata[lane_index] : reg_rdata;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state <= CORE_IDLE;
            settle     <= '0;
            armed      <= 1'b0;
            ack_core   <= 1'b0;
            csr_req    <= '0;
            lane_busy  <= 1'b0;
        end else begin
            csr_req <= '0;

            if (settle != 4'hF) begin
                settle <= settle + 4'd1;
            end

            if (lane_busy && lane_ack != '0) begin
                lane_busy <= 1'b0;
            end

            if (!fabric_running) begin
                core_state <= CORE_IDLE;
                armed      <= 1'b0;
                ack_core   <= 1'b0;
            end else begin
                if (!request_core) begin
                    armed <= 1'b1;
                end
                case (core_state)
                    CORE_IDLE: begin
                        if (accept) begin
                            armed      <= 1'b0;
                            core_state <= CORE_ISSUE;
                        end
                    end
                    CORE_ISSUE: begin
                        if (access_lane) begin
                            csr_req[lane_index] <= 1'b1;
                            lane_busy           <= 1'b1;
                        end
                        core_state <= CORE_WAIT;
                    end
                    CORE_WAIT: begin
                        if (finish) begin
                            ack_core   <= 1'b1;
                            core_state <= CORE_ACK;
                        end
                    end
                    default: begin
                        if (!request_core) begin
                            ack_core   <= 1'b0;
                            core_state <= CORE_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    clock_gate u_ack_data_gate (
        .clk         (core_clk),
        .enable      (finish & fabric_running),
        .test_enable (scan_en),
        .gated_clk   (ack_data_clk)
    );

    always_ff @(posedge ack_data_clk) begin
        ack_rdata <= finish_rdata;
        ack_tag   <= access_tag;
    end

endmodule
