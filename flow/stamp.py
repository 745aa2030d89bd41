import hashlib
import os
import sys


# A stage's stamp changes only when the content of its inputs does, so make reruns by content, not by date.
def main():
    stamp, *inputs = sys.argv[1:]
    digest = hashlib.sha256()
    for item in inputs:
        if item.startswith("value:"):
            digest.update(item.encode())
        elif os.path.isfile(item):
            digest.update(item.encode())
            with open(item, "rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
        else:
            sys.exit(f"stamp: missing input {item}")
    text = digest.hexdigest() + "\n"
    if os.path.exists(stamp) and open(stamp).read() == text:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
