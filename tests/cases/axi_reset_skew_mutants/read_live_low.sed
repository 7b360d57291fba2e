# Return 0 for every read
s/read_live <= core_rst_n;/read_live <= 1'b0;/
