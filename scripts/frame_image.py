import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import Picture, arguments, nice_length  # noqa: E402


def main(namespace):
    raw_path, out_path, title, note, scale = arguments(
        ["raw_file", "out_file", "title", "note", "pixels_per_um"], namespace)
    scale = float(scale)
    expected_width = int(namespace.get("width", "0"))
    raw = pya.QImage(raw_path)
    if raw.isNull():
        raise ValueError(f"{raw_path}: not a readable picture")
    if expected_width and raw.width() != expected_width:
        raise ValueError(f"{raw_path} is {raw.width()} px wide, not {expected_width}, so the scale is unknown")

    margin, title_height, footer_height = 24, 88, 64
    picture = Picture(raw.width() + 2 * margin, raw.height() + title_height + footer_height)
    picture.text(margin, 36, title, 26, bold=True)
    picture.text(margin, 64, note, 15, (60, 60, 60))
    picture.paste(raw, margin, title_height)
    bar_um = nice_length(raw.width() / scale / 6)
    picture.scale_bar(margin, title_height + raw.height() + 30, scale, bar_um)
    picture.save(out_path)


main(globals())
