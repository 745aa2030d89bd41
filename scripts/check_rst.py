#!/usr/bin/env python3
"""Render reStructuredText files with docutils and fail on any warning or error that the renderer reports."""
import io
import subprocess
import sys
from pathlib import Path

try:
    from docutils.core import publish_string
except ImportError:
    print("RST FAIL: docutils is not installed")
    sys.exit(1)


def render(path):
    """Messages of level warning (2) and above that rendering the file to HTML reports."""
    stream = io.StringIO()
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": stream, "exit_status_level": 5,
                "file_insertion_enabled": True, "raw_enabled": False, "output_encoding": "unicode"}
    try:
        publish_string(Path(path).read_text(encoding="utf-8"), source_path=str(path), writer_name="html",
                       settings_overrides=settings)
    except Exception as error:  # a crash of the renderer is a failure, never a pass
        return [f"{path}: the renderer stopped: {error}"]
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    files = sys.argv[1:]
    if not files:
        listed = subprocess.run(["git", "ls-files", "*.rst"], capture_output=True, text=True)
        if listed.returncode == 0:
            files = listed.stdout.split()
        else:
            # a copy without git history: every .rst file outside the build folder
            files = sorted(str(path) for path in Path(".").rglob("*.rst") if path.parts[0] not in ("build", ".git"))
    if not files:
        print("RST FAIL: no .rst file found")
        return 1
    failed = 0
    for path in files:
        messages = render(path)
        if messages:
            failed += 1
            print(f"FAIL {path}")
            for line in messages[:20]:
                print(f"    {line}")
        else:
            print(f"PASS {path}")
    print(f"RST {'FAIL' if failed else 'PASS'}: {len(files) - failed} of {len(files)} files render without a "
          "warning or error")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
