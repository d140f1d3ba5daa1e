import pathlib
import sys

NAMES = {
    "request": "APB request, pclk edge to clk edge",
    "rst_n_release": "rst_n rising to clk edge",
    "rst_n_assert": "rst_n falling to pclk edge",
    "presetn_release": "presetn rising to pclk edge",
}

columns = []
windows = {}
for path in map(pathlib.Path, sys.argv[1:]):
    release, corner = path.stem.split("_")
    column = f"{release} {corner}"
    columns.append(column)
    found = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        found[name] = float(value)
    if set(found) != set(NAMES):
        sys.exit(f"{path}: windows {sorted(found)}, expected {sorted(NAMES)}")
    for name, value in found.items():
        windows[name, column] = value

width = max(len(text) for text in NAMES.values())
print(" " * width + "".join(f"{column:>12}" for column in columns))
for name, text in NAMES.items():
    print(f"{text:<{width}}" + "".join(f"{windows[name, column]:>12.2f}" for column in columns))
