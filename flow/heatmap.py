import csv


# ROUTER2 HEATMAP
# A congestion_by_coordinate file has a row for each x and a column for each y, each row ending
# in an empty field. The grid is returned as grid[x][y], the overused wires at that tile.
def read_coordinates(path):
    with open(path) as handle:
        return [[int(value) for value in row if value.strip() != ""] for row in csv.reader(handle)]
