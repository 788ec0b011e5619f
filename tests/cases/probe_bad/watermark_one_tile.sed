s/parameter int TILE_LIMIT = 30 /parameter int TILE_LIMIT = 1 /
