# The 512x64 wrapper reads in every enabled cycle, write-backs included
/^module sram_512x64 /,/^endmodule/ s/^  assign read = enable & ~write;$/  assign read = enable;/
