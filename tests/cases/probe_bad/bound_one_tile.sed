s/^\( *\)tile_count <= (\$bits(tile_count))'(TILE_LIMIT + 1));$/\1tile_count <= 1);/
