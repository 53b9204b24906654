// Selects the self-test result of one bank for the status register.
module esu_bist_result_mux (
    input  logic [2:0]   bank_select,         // 0 to 5
    input  logic [5:0]   bank_fail,
    input  logic [47:0]  bank_fail_address,   // 8 bits a bank
    input  logic [35:0]  bank_fail_bit,       // 6 bits a bank
    input  logic [191:0] bank_signature,      // 32 bits a bank
    output logic         fail,
    output logic [7:0]   fail_address,
    output logic [5:0]   fail_bit,
    output logic [31:0]  signature
);

    assign fail = bank_fail[bank_select];
    assign fail_address = bank_fail_address[8 * bank_select +: 8];
    assign fail_bit = bank_fail_bit[6 * bank_select +: 6];
    assign signature = bank_signature[32 * bank_select +: 32];

endmodule
