"""Rewrite a stage's stamp only when the content of its inputs has changed."""

import hashlib
import os
import sys

stamp, inputs = sys.argv[1], sys.argv[2:]
digest = hashlib.sha256()
for path in inputs:
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
text = digest.hexdigest() + "\n"

old = open(stamp).read() if os.path.exists(stamp) else ""
if text != old:
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
