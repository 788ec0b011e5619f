s/^\( *parameter int TILE_LIMIT = \)[0-9]* /\130 /
s/^\( *localparam int TILE_DEPTH = \).*;$/\116;/
