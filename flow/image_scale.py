# Scales the layout picture to a height in pixels (800 unless given)
# Run by KLayout: klayout -zz -r flow/image_scale.py -rd source=FULL.png -rd target=SMALL.png [-rd height=N]
import pya

pixels = int(height) if "height" in globals() else 800
image = pya.QImage(source)
image.scaledToHeight(pixels, pya.Qt.SmoothTransformation).save(target)
print("image: %s, %d pixels high" % (target, pixels))
