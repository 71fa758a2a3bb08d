import pya

# the longer side takes the given size
image = pya.QImage(source)
size = int(size)
image.scaled(size, size, pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation).save(target)
