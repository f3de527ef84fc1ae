# Scales the layout picture to 800 pixels in height
# Run by KLayout: klayout -zz -r flow/image_scale.py -rd source=FULL.png -rd target=SMALL.png
import pya

image = pya.QImage(source)
image.scaledToHeight(800, pya.Qt.SmoothTransformation).save(target)
print("image: %s, 800 pixels high" % target)
