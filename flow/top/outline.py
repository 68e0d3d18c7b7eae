# Top outline from the tile outline

import math
import sys

# Tiles sit on the M4 and M5 track pitch, so that their edge pins and the mirrored copies stay on track.
# The die is a whole number of placement sites wide and of rows high.
TRACK = 0.048
SITE_COLUMNS = 0.432
ROW = 0.27


def up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 3)


def down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 3)


def main():
    if len(sys.argv) != 9:
        sys.exit("usage: outline.py TILE_WIDTH TILE_HEIGHT REGION CHANNEL SOUTH EAST NORTH INSET")
    tile_width, tile_height, region, channel, south, east, north, inset = map(float, sys.argv[1:])

    # Columns: the top region, then eight tiles with a channel ahead of each
    first_x = up(region + channel, TRACK)
    pitch = down(tile_width + channel, TRACK)
    east_edge = first_x + 7 * pitch + tile_width
    die_width = up(east_edge + east, SITE_COLUMNS)

    # Rows: the south margin, the south row, the centre channel, the north row, the north margin
    south_y = up(south, TRACK)
    north_y = down(south_y + tile_height + channel, TRACK)
    die_height = up(north_y + tile_height + north, ROW)

    print(f"{die_width:.3f} {die_height:.3f} {die_width - inset:.3f} {die_height - inset:.3f} "
          f"{first_x:.3f} {pitch:.3f} {south_y:.3f} {north_y:.3f}")


if __name__ == "__main__":
    main()
