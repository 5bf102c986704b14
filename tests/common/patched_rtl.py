# Patched copies of the RTL

import os
import shutil
import subprocess


def patched_rtl(rtl, work, patch, log):
    """Return rtl, or a copy of it in work with patch applied."""
    if not patch:
        return rtl

    # copy the folder, then patch the copy
    copy = os.path.join(work, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, copy)
    log(f"applying {patch} to {copy}")
    subprocess.run(["patch", "-p1", "-s", "-d", work, "-i", os.path.abspath(patch)], check=True)
    return copy
