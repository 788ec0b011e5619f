s/^\( *parameter int TILE_LIMIT = \)15\( .*\)$/\130\2/
s/^\( *localparam int TILE_DEPTH = \)2 \*\* \$clog2(TILE_LIMIT + 1);$/\116;/
