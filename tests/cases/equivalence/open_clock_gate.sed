# The first inferred clock gate held open: its registers load on every clock
s/(\\clockgate\$_1 +\(\.ENA\()[^)]*\)/\11'b1)/
