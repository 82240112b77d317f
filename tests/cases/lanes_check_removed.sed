# Bad input for scripts/lanes_check.sh: the LANES check block is deleted from
# the top, the decoder and the check lane, as in the RTL before the check
/^  if (LANES != 32) begin : g_lanes_check$/,/^  end$/d
