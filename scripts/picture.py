import os
import re
import struct
import zlib

import numpy
import pya

FONT_FAMILY = "DejaVu Sans"
MAX_BYTES = 1 << 20


def qcolour(colour):
    return pya.QColor(*colour)


class Die:
    """Maps die coordinates in um to pixels, north up."""

    def __init__(self, box, left, top, pixels_per_um):
        self.box = box
        self.left = left
        self.top = top
        self.scale = pixels_per_um
        self.width = round((box[2] - box[0]) * pixels_per_um)
        self.height = round((box[3] - box[1]) * pixels_per_um)

    def x(self, value):
        return self.left + (value - self.box[0]) * self.scale

    def y(self, value):
        return self.top + (self.box[3] - value) * self.scale

    def rect(self, x0, y0, x1, y1):
        """Whole pixels whose centres lie in the box, as (left, top, width, height)."""
        left, right = round(self.x(x0)), round(self.x(x1))
        top, bottom = round(self.y(y1)), round(self.y(y0))
        return left, top, right - left, bottom - top


class Picture:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width = width
        self.height = height
        self.image = pya.QImage(width, height, pya.QImage.Format_RGB32)
        self.image.fill(qcolour(background))
        self.painter = pya.QPainter(self.image)

    # TEXT
    def font(self, size, bold=False):
        font = pya.QFont(FONT_FAMILY)
        font.setPixelSize(size)
        font.setBold(bold)
        return font

    def text_width(self, string, size, bold=False):
        return pya.QFontMetricsF(self.font(size, bold)).horizontalAdvance(string)

    def text(self, x, y, string, size=14, colour=(0, 0, 0), bold=False, align="left", angle=0):
        """Text whose baseline starts, centres or ends at (x, y), turned counter-clockwise by angle."""
        width = self.text_width(string, size, bold)
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[align]
        self.painter.save()
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        self.painter.setFont(self.font(size, bold))
        self.painter.setPen(qcolour(colour))
        self.painter.translate(x, y)
        self.painter.rotate(-angle)
        self.painter.drawText(pya.QPointF(shift, 0), string)
        self.painter.restore()
        return width

    # SHAPES
    def fill(self, left, top, width, height, colour):
        if width > 0 and height > 0:
            self.painter.fillRect(int(left), int(top), int(width), int(height), qcolour(colour))

    def outline(self, left, top, width, height, colour, pen_width=1, dashed=False):
        pen = pya.QPen(qcolour(colour))
        pen.setWidth(pen_width)
        if dashed:
            pen.setStyle(pya.Qt.DashLine)
        self.painter.save()
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush())
        self.painter.drawRect(int(left), int(top), int(width), int(height))
        self.painter.restore()

    def hatch(self, left, top, width, height, colour, spacing=8):
        """Diagonal lines across a box, clipped to it."""
        self.painter.save()
        self.painter.setClipRect(int(left), int(top), int(width) + 1, int(height) + 1)
        self.painter.setPen(qcolour(colour))
        offset = -int(height)
        while offset < width:
            self.painter.drawLine(int(left + offset), int(top + height), int(left + offset + height), int(top))
            offset += spacing
        self.painter.restore()

    def circle(self, x, y, radius, colour, pen_width=2):
        pen = pya.QPen(qcolour(colour))
        pen.setWidth(pen_width)
        self.painter.save()
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush())
        self.painter.drawEllipse(pya.QPointF(x, y), radius, radius)
        self.painter.restore()

    def paste(self, image, left, top):
        self.painter.drawImage(int(left), int(top), image)

    def scale_bar(self, left, baseline, pixels_per_um, length_um, colour=(0, 0, 0)):
        """A bar of length_um with ticks at both ends and its length under it."""
        length = round(length_um * pixels_per_um)
        self.fill(left, baseline - 3, length, 3, colour)
        self.fill(left, baseline - 9, 2, 9, colour)
        self.fill(left + length - 2, baseline - 9, 2, 9, colour)
        self.text(left + length / 2, baseline + 18, f"{length_um:g} um", 14, colour, align="centre")
        return length

    # OUTPUT
    def save(self, path):
        self.painter.end()
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        colours = write_palette_png(path, rgb_pixels(self.image))
        size = os.path.getsize(path)
        note = "" if size <= MAX_BYTES else f", over {MAX_BYTES // 1024} kB"
        print(f"wrote {path}: {self.width} x {self.height} px, {colours} colours, {size // 1024} kB{note}")


def rgb_pixels(image):
    """The image as a height x width x 3 array, taken through an in-memory PPM."""
    buffer = pya.QBuffer()
    buffer.open(pya.QIODevice.WriteOnly)
    if not image.save(buffer, "PPM"):
        raise OSError("the picture could not be converted to PPM")
    data = buffer.data
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
    if header is None:
        raise ValueError("unexpected PPM header from Qt")
    width, height = int(header.group(1)), int(header.group(2))
    return numpy.frombuffer(data, numpy.uint8, width * height * 3, header.end()).reshape(height, width, 3)


def write_palette_png(path, pixels):
    """An 8-bit palette PNG. Beyond 256 colours, the 256 most frequent are kept and every other
    pixel takes the nearest of them."""
    height, width, _ = pixels.shape
    keys = (pixels[..., 0].astype(numpy.uint32) << 16) | (pixels[..., 1].astype(numpy.uint32) << 8) | pixels[..., 2]
    unique, inverse, counts = numpy.unique(keys.ravel(), return_inverse=True, return_counts=True)
    rgb = numpy.stack([(unique >> 16) & 255, (unique >> 8) & 255, unique & 255], axis=1).astype(numpy.int32)
    if len(unique) <= 256:
        palette, index = rgb, inverse
    else:
        kept = numpy.argsort(-counts, kind="stable")[:256]
        palette = rgb[kept]
        nearest = numpy.empty(len(unique), dtype=numpy.int64)
        for start in range(0, len(unique), 4096):
            block = rgb[start:start + 4096]
            distance = ((block[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
            nearest[start:start + 4096] = numpy.argmin(distance, axis=1)
        index = nearest[inverse]
    rows = index.reshape(height, width).astype(numpy.uint8)
    raw = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), rows], axis=1).tobytes()

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"PLTE", palette.astype(numpy.uint8).tobytes())
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    return len(palette)


def nice_length(target_um):
    """The largest of 1, 2 and 5 times a power of ten that is at most target_um."""
    step = 1.0
    while step * 10 <= target_um:
        step *= 10
    for factor in (5, 2, 1):
        if factor * step <= target_um:
            return factor * step
    return step


def unescape(name):
    return name.replace("\\", "")


def arguments(names, namespace):
    """Values given with klayout's -rd NAME=VALUE; every name must be given."""
    missing = [name for name in names if name not in namespace]
    if missing:
        raise ValueError("missing -rd " + ", ".join(missing))
    return [namespace[name] for name in names]
