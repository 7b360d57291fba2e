# Keep the read word live whatever the core reset
s/read_live <= core_rst_n;/read_live <= 1'b1;/
