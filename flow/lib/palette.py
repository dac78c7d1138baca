import os
import pya

# Shrinks the viewer's picture to at most PICTURE_WIDTH pixels and 256 colours,
# which keeps a placed block's picture small enough for the README.
image = pya.QImage(os.environ["PICTURE_PNG"])
width = int(os.environ["PICTURE_WIDTH"])
if image.width() > width:
    image = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
image = image.convertToFormat(pya.QImage.Format_Indexed8)
if not image.save(os.environ["PICTURE_PNG"]):
    raise RuntimeError("cannot write " + os.environ["PICTURE_PNG"])
