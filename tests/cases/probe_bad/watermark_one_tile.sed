s/^\( *parameter int TILE_LIMIT = \)[0-9]* /\11 /
