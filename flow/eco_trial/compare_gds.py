import os
import subprocess
import sys

import klayout.db as db

# layer numbers of the kit's layer table
NAMES = {
    (1, 0): 'Activ', (5, 0): 'GatPoly', (6, 0): 'Cont', (7, 0): 'nSD', (14, 0): 'pSD', (31, 0): 'NWell',
    (44, 0): 'ThickGateOx', (28, 0): 'SalBlock', (8, 0): 'Metal1', (19, 0): 'Via1', (10, 0): 'Metal2',
    (29, 0): 'Via2', (30, 0): 'Metal3', (49, 0): 'Via3', (50, 0): 'Metal4', (66, 0): 'Via4', (67, 0): 'Metal5',
    (125, 0): 'TopVia1', (126, 0): 'TopMetal1', (133, 0): 'TopVia2', (134, 0): 'TopMetal2',
}

# Metal1 to TopMetal1 and their vias, whatever the datatype
METAL = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126}


def flat_counts(layout):
    """Shapes of each layer as drawn flat, from each cell's own shapes and its flat instance count."""
    top = layout.top_cell()
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        for instance in cell.each_inst():
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            placed[instance.cell_index] = placed.get(instance.cell_index, 0) + placed.get(index, 0) * count
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(layout.cell(index).shapes(layer).size() * times for index, times in placed.items())
        counts[(info.layer, info.datatype)] = total
    return counts


release_path, changed_path, xor_path, threads = sys.argv[1:5]

# strmxor exits 1 where the layouts differ, and more on an error
run = subprocess.run(['strmxor', '-u', '-n', threads, release_path, changed_path, xor_path],
                     capture_output=True, text=True)
if run.returncode > 1:
    sys.exit('strmxor failed: %s' % (run.stderr or run.stdout)[-2000:])
release = db.Layout()
release.read(release_path)
changed = db.Layout()
changed.read(changed_path)
release_counts = flat_counts(release)
changed_counts = flat_counts(changed)

# the XOR's own output, written hierarchically by strmxor, holds the differences by layer
differences = {}
xor = db.Layout()
if os.path.exists(xor_path):
    xor.read(xor_path)
for layer in xor.layer_indexes():
    info = xor.get_info(layer)
    region = db.Region(xor.top_cell().begin_shapes_rec(layer))
    differences[(info.layer, info.datatype)] = (region.count(), region.area() / 1e6)

print('%-14s %8s %12s %12s %10s %12s' % ('layer', 'gds', 'release', 'changed', 'xor', 'xor um2'))
for key in sorted(set(release_counts) | set(changed_counts)):
    name = NAMES.get(key, '')
    count, area = differences.get(key, (0, 0.0))
    print('%-14s %8s %12d %12d %10d %12.3f' % (name or '-', '%d/%d' % key, release_counts.get(key, 0),
                                                  changed_counts.get(key, 0), count, area))
print('strmxor exit %d' % run.returncode)
changed = [key for key in sorted(differences) if differences[key][0]]
base = [key for key in changed if key[0] not in METAL]
print('changed layers: %s' % (' '.join(NAMES.get(key, '%d/%d' % key) for key in changed) or 'none'))
if base:
    print('FAIL base layers changed: %s' % ' '.join(NAMES.get(key, '%d/%d' % key) for key in base))
    sys.exit(1)
print('pass no base layer changed')
