"""GDS of a routed block from its DEF and the kit's cell layouts."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(lyt):
    """The LEF/DEF layer map of a KLayout technology file."""
    text = ElementTree.parse(lyt).find("reader-options/lefdef/layer-map").text
    entries = text.strip().removeprefix("layer_map(").removesuffix(")")
    return db.LayerMap.from_string("\n".join(item.strip("'") for item in entries.split("';'")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout in the kit")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the cell layouts that replace the LEF views
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Read the DEF with absolute LEF paths, so that no via is lost
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = args.lef
    config.layer_map = lefdef_layer_map(args.lyt)
    config.create_other_layers = False
    config.dbu = 0.00025
    config.macro_layouts = libraries
    config.produce_obstructions = False
    config.produce_blockages = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: read {args.def_file}, top cell {top.name}")

    # Empty the cells that the kit draws nowhere, and fail on any other without a layout.
    # The reader makes the DEF's generated vias into cells of their own.
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in args.empty:
            cell.clear_shapes()
            print(f"merge_gds: {cell.name} left empty")
        elif cell.name not in drawn and not cell.name.startswith("VIA_"):
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    layout.write(args.output)
    print(f"merge_gds: wrote {args.output} with {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
