# Gate the core reset into each read data flop as well
s/read_data <= access_read_data;/read_data <= core_rst_n ? access_read_data : 32'd0;/
