import statistics
import sys

reference_path, nominal_path, corner_path, out_path = sys.argv[1:5]


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


# RULE TABLES
# Each row of a table is keyed by its pattern, its width and its spacing. Resistance tables give
# spacings in the first three columns and the resistance in the last.
def rows(path):
    table = {}
    header = width = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["Metal"]:
            header = line.strip()
        elif words[:1] == ["DIST"]:
            width = words[-1]
        elif len(words) == 4 and all(is_number(word) for word in words):
            spacings = 3 if "RESOVER" in header else 1
            key = (header, width, *words[:spacings])
            table[key] = [float(word) for word in words[spacings:]]
    return table


nominal = rows(nominal_path)
corner = rows(corner_path)

# CORNER RATIOS
# The kit's corner tables come from another extractor than the reference tables, and read about
# 2.5 times their capacitance on this layout, so only their ratio of corner to nominal is taken,
# row by row. The two extractors split a row's capacitance between coupling and fringe in their
# own ways, so both take the ratio of the row's total. A row without a partner takes the median
# ratio of its table.
def factors(nominal_values, corner_values):
    *nominal_capacitance, nominal_resistance = nominal_values
    *corner_capacitance, corner_resistance = corner_values
    capacitance = sum(nominal_capacitance)
    resistance = corner_resistance / nominal_resistance if nominal_resistance > 0 else None
    if not nominal_capacitance:
        return [resistance]
    share = sum(corner_capacitance) / capacitance if capacitance > 0 else None
    return [share] * len(nominal_capacitance) + [resistance]


ratio = {}
by_table = {}
for key, values in nominal.items():
    if key not in corner:
        continue
    ratio[key] = factors(values, corner[key])
    for column, factor in enumerate(ratio[key]):
        if factor is not None:
            by_table.setdefault((key[0], len(values), column), []).append(factor)
table_ratio = {key: statistics.median(found) for key, found in by_table.items()}

# SCALED COPY OF THE REFERENCE
header = width = None
scaled = 0
with open(out_path, "w") as out:
    for line in open(reference_path):
        words = line.split()
        if words[:1] == ["Metal"]:
            header = line.strip()
        elif words[:1] == ["DIST"]:
            width = words[-1]
        elif len(words) == 4 and all(is_number(word) for word in words):
            spacings = 3 if "RESOVER" in header else 1
            key = (header, width, *words[:spacings])
            values = [float(word) for word in words[spacings:]]
            row_ratio = ratio.get(key, [None] * len(values))
            for column, value in enumerate(values):
                factor = row_ratio[column]
                if factor is None:
                    factor = table_ratio.get((header, len(values), column), 1.0)
                values[column] = value * factor
            scaled += 1
            line = " ".join(words[:spacings] + [f"{value:.6g}" for value in values]) + "\n"
        out.write(line)

print(f"{out_path}: {scaled} rows scaled by {corner_path} over {nominal_path}")
