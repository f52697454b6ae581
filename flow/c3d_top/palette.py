import pya

# An indexed picture keeps the layout's few colors and stays small enough for the documents.
image = pya.QImage(source)
if not image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG", 9):
    raise SystemExit(f"cannot write {target}")
