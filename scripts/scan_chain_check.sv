// One scan chain: a pseudo-random pattern in, the same pattern out after the chain's length
module scan_chain_check #(
    parameter integer INDEX = 0,
    parameter integer TAIL = 256
) (
    input  wire clock,
    output reg  scan_in,
    input  wire scan_out,
    output reg  done
);

    integer length;
    integer inverted;
    integer errors;
    integer count;
    reg [31:0] random;
    reg history [0:32767];
    reg expected;
    reg [8*256-1:0] file_name;
    integer file;
    integer line_index;
    integer line_length;
    integer line_inverted;

    initial begin
        scan_in = 1'b0;
        done = 1'b0;
        errors = 0;
        count = 0;
        random = 32'h1234_5678 ^ (INDEX * 32'h9e37_79b9);
        length = -1;
        if (!$value$plusargs("chains=%s", file_name)) begin
            $error("no +chains=FILE");
        end else begin
            file = $fopen(file_name, "r");
            if (file == 0) begin
                $error("cannot read %0s", file_name);
            end else begin
                while ($fscanf(file, "chain %d length %d inverted %d\n", line_index, line_length, line_inverted) == 3) begin
                    if (line_index == INDEX) begin
                        length = line_length;
                        inverted = line_inverted;
                    end
                end
                $fclose(file);
                if (length < 0) begin
                    $error("chain %0d is not in %0s", INDEX, file_name);
                end else if (length + TAIL > 32768) begin
                    $error("chain %0d is longer than this check holds", INDEX);
                    length = -1;
                end
            end
        end
    end

    // Sample before the rising edge, then present the next bit
    always @(negedge clock) begin
        if (length >= 0 && !done) begin
            if (count >= length && count < length + TAIL) begin
                expected = history[count - length] ^ inverted[0];
                if (scan_out !== expected) begin
                    errors = errors + 1;
                    if (errors <= 4) begin
                        $display("chain %0d: bit %0d out as %b, expected %b", INDEX, count - length, scan_out, expected);
                    end
                end
            end
            if (count == length + TAIL) begin
                done = 1'b1;
                if (errors) begin
                    $error("chain %0d: %0d of %0d bits wrong after %0d flops", INDEX, errors, TAIL, length);
                end else begin
                    $display("chain %0d: %0d bits out after %0d flops, %0s", INDEX, TAIL, length,
                        inverted[0] ? "inverted" : "not inverted");
                end
            end else begin
                random = {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
                scan_in = random[0];
                history[count] = random[0];
                count = count + 1;
            end
        end
    end

endmodule
