/^module te_link_queue/,/^endmodule/{
/^      valid <= '0;$/d
}
