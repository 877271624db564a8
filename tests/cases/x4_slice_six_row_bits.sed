s/^  parameter ROW_BITS     = 8$/  parameter ROW_BITS     = 6/
