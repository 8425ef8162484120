# Layout picture of a placed level
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture_file = sys.argv[1], sys.argv[2]

# Colour cells by the unit that owns them, first match wins
groups = [
    ('macro', None, '#808080'),
    ('window', 'u_front.u_window', '#1f77b4'),
    ('hit path', 'u_front', '#17becf'),
    ('clustering', 'u_cluster', '#2ca02c'),
    ('time of flight', 'u_tof', '#98df8a'),
    ('buffer and readout', 'u_lb', '#ff7f0e'),
    ('partition', 'u_part', '#c7c7c7'),
    ('trigger', 'u_trigger', '#d62728'),
    ('lanes', 'u_lane', '#9467bd'),
    ('readout', 'u_fifo', '#ff7f0e'),
    ('other', '', '#8c564b'),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('picture')
layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
outline = layout.layer(100, 0)


# Convert a box in microns to database units
def box(x1, y1, x2, y2):
    return db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))


print(f'[picture] reading {boxes_file}')
count = 0
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == 'die':
            x1, y1, x2, y2 = map(float, fields[1:5])
            frame = 0.004 * (x2 - x1)
            for edge in ((x1, y1, x2, y1 + frame), (x1, y2 - frame, x2, y2), (x1, y1, x1 + frame, y2), (x2 - frame, y1, x2, y2)):
                top.shapes(outline).insert(box(*edge))
            continue
        kind, name = fields[0], fields[1]
        shape = box(*map(float, fields[2:6]))
        if kind == 'block':
            index = 0
        else:
            index = next(i for i, group in enumerate(groups) if group[1] is not None and group[1] in name)
        top.shapes(layers[index]).insert(shape)
        count += 1
print(f'[picture] {count} instances')

# Draw filled boxes without frames, the die as an outline
view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.show_layout(layout, False)
for index, (label, _, colour) in enumerate(groups):
    properties = lay.LayerPropertiesNode()
    properties.source = f'{index + 1}/0@1'
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = '100/0@1'
properties.fill_color = 0x000000
properties.frame_color = 0x000000
properties.dither_pattern = 0
properties.width = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = top.bbox()
width = 1200
height = max(200, round(width * die.height() / die.width()))
view.save_image(picture_file, width, height)
print(f'[picture] wrote {picture_file}')
