"""Streams a routed DEF to GDS with KLayout, with the library cells' own layouts as instances."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(technology):
    """The LEF/DEF layer map of a KLayout technology file, as 'NAME : layer/datatype' lines."""
    node = ElementTree.parse(technology).getroot().find("reader-options/lefdef/layer-map")
    if node is None or not node.text:
        sys.exit(f"{technology} has no LEF/DEF layer map")
    entries = re.findall(r"'([^']+)'", node.text)
    if not entries:
        sys.exit(f"{technology}: the layer map could not be read")
    return db.LayerMap.from_string("\n".join(entries))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--black-box", action="append", default=[], help="regular expression of cells without layout")
    parser.add_argument("--dbu", type=float, default=0.00025, help="database unit of the GDS in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # CELL LAYOUTS
    libraries = []
    known = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        known.update(cell.name for cell in library.each_cell())

    # DEF WITH LEF
    # Every macro is taken from the cell layouts (FOREIGN), never drawn from its
    # LEF, so a macro without a layout stays an empty cell.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = args.dbu
    config.layer_map = layer_map(args.tech)
    config.create_other_layers = False
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_special_routing = True
    config.special_routing_datatype = 0
    config.produce_pins = True
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_datatype = 2
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = False
    config.produce_inst_names = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.def_file} gave {len(tops)} top cells")
    top = tops[0]

    # CHECKS
    # Each placed macro must have come with its layout, unless it is a black box.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    empty, missing = [], []
    for index in top.called_cells():
        cell = layout.cell(index)
        name = re.sub(r"\$\d+$", "", cell.name)
        if name not in macros:
            continue
        if any(re.fullmatch(pattern, name) for pattern in args.black_box):
            if not cell.is_empty() or cell.child_cells():
                sys.exit(f"black box {name} has shapes in the stream")
            empty.append(name)
        elif name not in known:
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(set(missing))[:10])}")
    if top.bbox().empty():
        sys.exit(f"{args.def_file} gave an empty layout")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_max_cellname_length = 32000
    layout.write(args.output, save)
    print(f"{args.output}: top {top.name}, {len(list(top.called_cells()))} cells, "
          f"black boxes {', '.join(sorted(set(empty))) or 'none'}")


if __name__ == "__main__":
    main()
