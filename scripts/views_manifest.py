import hashlib
import sys
from pathlib import Path

folder = Path(sys.argv[1])
manifest = folder / "manifest.txt"

rows = []
for path in sorted(folder.iterdir()):
    if path == manifest or not path.is_file():
        continue
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        while chunk := stream.read(1 << 20):
            digest.update(chunk)
    rows.append((path.name, path.stat().st_size, digest.hexdigest()))

width = max(len(name) for name, _, _ in rows)
with manifest.open("w") as out:
    out.write(f"{'file':<{width}}  {'bytes':>12}  sha256\n")
    for name, size, checksum in rows:
        out.write(f"{name:<{width}}  {size:>12}  {checksum}\n")
print(f"views: {len(rows)} files, {sum(size for _, size, _ in rows)} bytes, listed in {manifest}")
