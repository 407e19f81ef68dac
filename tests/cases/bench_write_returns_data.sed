/if (access_valid & access_write) begin/{n;n;s/access_read_data <= 32'd0;/access_read_data <= read_value;/}
