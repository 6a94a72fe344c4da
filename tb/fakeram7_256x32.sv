`include "tb/auklet_wdec_pins.svh"

module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [31:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [31:0] mem [0:255];

    // one optional fault, chosen by plusargs
    string kind;
    string place;
    int    word;
    int    bit_index;
    int    aggressor;
    bit    faulty;
    int    macro_index;

    // partition, lane and table letter from this instance's path
    function automatic int number_after(string path, string key);
        for (int i = 0; i + key.len() < path.len(); i++)
            if (path.substr(i, i + key.len() - 1) == key && path.getc(i + key.len()) >= "0" && path.getc(i + key.len()) <= "9")
                return path.getc(i + key.len()) - "0";
        return -1;
    endfunction

    function automatic int table_of(string path);
        for (int i = 0; i + 8 < path.len(); i++)
            if (path.substr(i, i + 7) == "u_table_")
                return path.getc(i + 8) == "b" ? 1 : 0;
        return -1;
    endfunction

    initial begin
        string path;
        string own;
        int    part;
        int    lane;
        int    letter;

        faulty = 1'b0;
        macro_index = -1;
        kind = "none";
        place = "";
        word = 0;
        bit_index = 0;
        aggressor = 0;

        path = $sformatf("%m");
        part = number_after(path, "u_part");
        lane = number_after(path, "g_lane[");
        letter = table_of(path);
        if (part >= 0 && lane >= 0 && letter >= 0) begin
            macro_index = 8 * part + 2 * lane + letter;
            auklet_wdec_pins::present[macro_index] = 1'b1;
        end

        if ($value$plusargs("fault=%s", kind)) begin
            if (!$value$plusargs("fault_macro=%s", place) || !$value$plusargs("fault_word=%d", word) ||
                !$value$plusargs("fault_bit=%d", bit_index))
                $fatal(1, "fault %s needs +fault_macro, +fault_word and +fault_bit", kind);
            if (kind == "couple" && !$value$plusargs("fault_aggressor=%d", aggressor))
                $fatal(1, "a coupling fault needs +fault_aggressor");
            if (kind != "sa0" && kind != "sa1" && kind != "rise" && kind != "fall" && kind != "couple")
                $fatal(1, "unknown fault kind %s", kind);
            if (word < 0 || word > 255 || bit_index < 0 || bit_index > 31 || aggressor < 0 || aggressor > 255 ||
                (kind == "couple" && aggressor == word))
                $fatal(1, "fault position out of range");

            if (macro_index < 0)
                $fatal(1, "macro model at %s cannot tell its partition, lane and table", path);
            own = $sformatf("%0d.%0d.%s", part, lane, letter == 1 ? "b" : "a");
            faulty = (place == "all") || (place == own);
            if (faulty)
                $display("fault %s in macro %s (%s), word %0d bit %0d", kind, own, path, word, bit_index);
        end
    end

    // stored word after a write, with the fault applied
    function automatic logic [31:0] stored(logic [7:0] address, logic [31:0] data);
        logic [31:0] value;

        value = data;
        if (faulty && address == word[7:0]) begin
            if (kind == "sa0")
                value[bit_index] = 1'b0;
            else if (kind == "sa1")
                value[bit_index] = 1'b1;
            else if (kind == "rise" && mem[address][bit_index] == 1'b0)
                value[bit_index] = 1'b0;
            else if (kind == "fall" && mem[address][bit_index] == 1'b1)
                value[bit_index] = 1'b1;
        end
        return value;
    endfunction

    function automatic logic [31:0] fetched(logic [7:0] address);
        logic [31:0] value;

        value = mem[address];
        if (faulty && address == word[7:0]) begin
            if (kind == "sa0")
                value[bit_index] = 1'b0;
            else if (kind == "sa1")
                value[bit_index] = 1'b1;
        end
        return value;
    endfunction

    // pin activity for the bench, stamped with the bench's cycle
    always @(posedge clk) begin
        if (macro_index >= 0 && ce_in === 1'b1) begin
            if (we_in === 1'b1) begin
                auklet_wdec_pins::write_cycle[macro_index] = auklet_wdec_pins::bench_cycle;
                auklet_wdec_pins::write_address[macro_index] = addr_in;
            end else begin
                auklet_wdec_pins::read_cycle[macro_index] = auklet_wdec_pins::bench_cycle;
            end
        end
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= stored(addr_in, wd_in);

                // the aggressor's rising bit sets the victim's
                if (faulty && kind == "couple" && addr_in == aggressor[7:0] &&
                    mem[addr_in][bit_index] == 1'b0 && wd_in[bit_index] == 1'b1)
                    mem[word[7:0]][bit_index] <= 1'b1;
            end
            rd_out <= fetched(addr_in);
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
