# Macro instance names of btbp

# Bank and way numbers are taken from the name. A renamed hierarchy level
# needs only these patterns changed; either separator, escaped or not, matches.
set bank_macro_pattern {u_buffer\\?[./]u_bank([0-9]+)\\?[./]u_way([01])\\?[./]u_macro$}
set table_macro_pattern {u_footprint\\?[./][^./]+\\?[./]u_region_way([0-3])\\?[./]u_macro$}
