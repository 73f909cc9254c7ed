# Bit 27 of the BURSTS_OUT increment stuck at 0
s/bursts_out <= bursts_out + 32'(ev_burst_out);/bursts_out <= (bursts_out + 32'(ev_burst_out)) \& ~32'h0800_0000;/
