# Bad input for the reset check: the read response valid loses its reset
/^ *if (!axil_ready) begin$/,/^ *end else begin$/ s/^\( *\)read_response_valid <= 1'b0;$/\1read_response_valid <= read_response_valid;/
