# ROUTED PICTURE
# make LEVEL-routed-image copies the routing picture that the flow's final
# report stage draws of the level's final database (final_routing.webp.png
# of the base variant, which a routed-database ECO replaces with its own)
# into runs/LEVEL/routed.png, scaled to at most 1200 pixels on the long side.
import os
import pya

variant = "holdeco" if eco == "1" else "base"
source = f"build/{level}/reports/asap7/{level}/{variant}/final_routing.webp.png"
output = f"runs/{level}/routed.png"
if not os.path.exists(source):
    raise SystemExit(f"routed_image: no {source}")
image = pya.QImage(source)
if image.isNull():
    raise SystemExit(f"routed_image: {source} cannot be read")
scale = min(1.0, 1200.0 / max(image.width(), image.height()))
width = int(round(image.width() * scale))
height = int(round(image.height() * scale))
small = image.scaled(width, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
if not small.save(output, "PNG"):
    raise SystemExit(f"routed_image: {output} could not be written")
print(f"routed_image: {output} from {source}, {width} x {height} pixels")
