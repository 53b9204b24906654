module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;
    parameter corrupt_mem_on_X_p = 1;

    output reg [BITS-1:0]   rd_out;
    input  [ADDR_WIDTH-1:0] addr_in;
    input                   we_in;
    input  [BITS-1:0]       wd_in;
    input                   clk;
    input                   ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // FAULT SELECTION
    // +sram_fault=INSTANCE,ADDRESS,BIT,VALUE puts one stuck-at cell into every instance whose path
    // matches INSTANCE (hex address, decimal bit and value). Several cells are given as a list of
    // such entries separated by semicolons. Characters other than letters, digits, underscores and
    // stars compare as one dot, and a star stands for any text, so one pattern such as
    // u_bank3*sram1 matches RTL paths and flattened netlist paths (u_bank3.u_u_sram1.u_macro) alike.
    localparam int MAX_FAULTS = 8;

    int                  faults;
    reg [ADDR_WIDTH-1:0] fault_address [MAX_FAULTS];
    int                  fault_bit [MAX_FAULTS];
    bit                  fault_value [MAX_FAULTS];

    function automatic string plain_path(input string text);
        string result;
        bit separator;
        byte character;
        result = "";
        separator = 1'b0;
        for (int index = 0; index < text.len(); index++) begin
            character = text[index];
            if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
                (character >= "0" && character <= "9") || character == "_") begin
                if (separator && result.len() > 0)
                    result = {result, "."};
                result = $sformatf("%s%c", result, character);
                separator = 1'b0;
            end else begin
                separator = 1'b1;
            end
        end
        return result;
    endfunction

    function automatic int find(input string text, input string part, input int start);
        for (int index = start; index + part.len() <= text.len(); index++)
            if (text.substr(index, index + part.len() - 1) == part)
                return index;
        return -1;
    endfunction

    // A star in the pattern stands for any text, and the pieces between stars must appear in order
    function automatic bit path_matches(input string text, input string pattern);
        string piece;
        string plain;
        int from;
        int found;
        piece = "";
        from = 0;
        for (int index = 0; index <= pattern.len(); index++) begin
            if (index < pattern.len() && pattern[index] != "*") begin
                piece = $sformatf("%s%c", piece, pattern[index]);
            end else begin
                plain = plain_path(piece);
                if (plain.len() > 0) begin
                    found = find(text, plain, from);
                    if (found < 0)
                        return 1'b0;
                    from = found + plain.len();
                end
                piece = "";
            end
        end
        return 1'b1;
    endfunction

    task automatic add_fault(input string path, input string text);
        string instance_text;
        string address_text;
        string bit_text;
        string value_text;
        string part;
        int    field;
        int    address;
        int    bit_index;
        int    value;
        field = 0;
        part = "";
        for (int index = 0; index <= text.len(); index++) begin
            if (index < text.len() && text[index] != ",") begin
                part = $sformatf("%s%c", part, text[index]);
            end else begin
                case (field)
                    0: instance_text = part;
                    1: address_text = part;
                    2: bit_text = part;
                    3: value_text = part;
                    default: ;
                endcase
                field++;
                part = "";
            end
        end
        if (field != 4 || instance_text.len() == 0 || $sscanf(address_text, "%h", address) != 1 ||
            $sscanf(bit_text, "%d", bit_index) != 1 || $sscanf(value_text, "%d", value) != 1 ||
            address < 0 || address >= WORD_DEPTH || bit_index < 0 || bit_index >= BITS || value < 0 || value > 1)
            $error("+sram_fault entry %s is not INSTANCE,ADDRESS,BIT,VALUE", text);
        else if (path_matches(plain_path(path), instance_text)) begin
            if (faults == MAX_FAULTS) begin
                $error("+sram_fault gives more than %0d cells to one instance", MAX_FAULTS);
            end else begin
                fault_address[faults] = ADDR_WIDTH'(address);
                fault_bit[faults] = bit_index;
                fault_value[faults] = value[0];
                faults++;
                $display("%s: bit %0d of word %0h stuck at %0d", path, bit_index, address, value[0]);
            end
        end
    endtask

    string path;
    string setting;
    string entry;

    initial begin
        path = $sformatf("%m");
        faults = 0;
        if ($value$plusargs("sram_fault=%s", setting)) begin
            entry = "";
            for (int index = 0; index <= setting.len(); index++) begin
                if (index < setting.len() && setting[index] != ";") begin
                    entry = $sformatf("%s%c", entry, setting[index]);
                end else begin
                    add_fault(path, entry);
                    entry = "";
                end
            end
        end
    end

    // ACCESS
    // A write replaces the word. A stuck cell shows on every read of its word.
    logic [BITS-1:0] read_word;

    always @(posedge clk) begin
        if (ce_in) begin
            if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
                for (int word = 0; word < WORD_DEPTH; word++)
                    mem[word] <= 'x;
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            read_word = mem[addr_in];
            for (int fault = 0; fault < faults; fault++)
                if (addr_in == fault_address[fault])
                    read_word[fault_bit[fault]] = fault_value[fault];
            rd_out <= read_word;
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
