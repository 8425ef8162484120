"""Render a routed level's GDS to a PNG with KLayout."""

import sys

import klayout.lay as lay


def main():
    gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

    # Show every level of the hierarchy, fitted to the die
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"[flow] wrote {png} from {gds}")


main()
