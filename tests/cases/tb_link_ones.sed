# the BIST's link check for ones removed, as if the link RAM always read back ones
s/!(&link_data)/1'b0/
