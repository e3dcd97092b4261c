"""Streams a finished DEF to GDS with the kit's layer map and merges in the
standard cells' own GDS. Run with a Python that has the klayout module:

    python flow/gds_merge.py LAYOUT.def OUT.gds
"""

import glob
import os
import sys

import klayout.db as db


def kit_files(platform):
    flavors = os.environ.get("FLOW_FLAVORS", "R L SL").split()
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
             for flavor in flavors]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    cells = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
             for flavor in flavors]
    return lefs, cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_merge.py LAYOUT.def OUT.gds")
    def_file, gds_file = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs, cell_libraries = kit_files(platform)

    # The kit's .lyt names its LEF relative to the DEF's folder, so the LEF
    # list is given here in full, or the vias would be lost.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_merge: no single top cell in {def_file}")

    # Each placed cell takes its drawn layout in place of the LEF abstract.
    # The fakerams have no GDS in the kit and keep their abstract.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    used = {cell.name for cell in layout.each_cell()}
    for library in cell_libraries:
        layout.read(library, merge)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = sorted(name for name in used
                     if not name.startswith("fakeram") and name != top.name
                     and layout.cell(name).bbox().empty())
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(missing[:10])}")

    # No time stamps, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_file, options)
    print(f"gds_merge: wrote {gds_file}, top {top.name}, {len(used)} cells")


if __name__ == "__main__":
    main()
