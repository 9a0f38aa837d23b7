module hec_check (
    input  logic [39:0] header,
    output logic        error,
    output logic        single,
    output logic [11:0] sid,
    output logic        eof,
    output logic        clp,
    output logic        oam,
    output logic        idle
);

    // bit 39 is the first bit on the line, bits 7:0 are the HEC byte
    function automatic logic [7:0] crc8(input logic [31:0] message);
        logic [7:0] crc;
        crc = '0;
        for (int i = 31; i >= 0; i--) begin
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[i]) ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    // syndrome of a single flipped bit, the HEC byte's own bits included
    function automatic logic [7:0] bit_syndrome(input int position);
        if (position < 8) begin
            return 8'(1 << position);
        end
        return crc8(32'(1) << (position - 8));
    endfunction

    logic [7:0]  syndrome;
    logic [39:0] flip;

    assign syndrome = crc8(header[39:8]) ^ 8'h55 ^ header[7:0];
    assign error    = syndrome != '0;

    for (genvar i = 0; i < 40; i++) begin : g_flip
        assign flip[i] = syndrome == bit_syndrome(i);
    end

    // sequence ID in the GFC and VPI bits, PTI and CLP in the fourth byte
    assign single = |flip;
    assign sid    = header[39:28] ^ flip[39:28];
    assign oam    = header[11] ^ flip[11];
    assign eof    = header[9] ^ flip[9];
    assign clp    = header[8] ^ flip[8];

    // idle or unassigned after correction: bytes 0 to 2 and bits 7:1 of byte 3 zero
    assign idle = (header[39:9] ^ flip[39:9]) == '0;

endmodule
