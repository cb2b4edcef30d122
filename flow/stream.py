# Stream of the final DEF with the kit's cell layouts, through ORFS's def2stream.py
# The -rd variables are def2stream.py's, and def2stream names that script.
import importlib.util
import os
import sys

import pya


# The writer stamps the date into the library and every cell, so two streams of
# one database would differ. Every timestamp is written as zero instead, which
# lets the release's checksum repeat.
class Layout(pya.Layout):
    def write(self, path):
        options = pya.SaveLayoutOptions()
        options.set_format_from_filename(path)
        options.gds2_write_timestamps = False
        pya.Layout.write(self, path, options)


class Kit:
    Layout = Layout

    def __getattr__(self, name):
        return getattr(pya, name)


spec = importlib.util.spec_from_file_location("def2stream", def2stream)
module = importlib.util.module_from_spec(spec)
spec.loader.exec_module(module)

sys.exit(module.merge_gds(
    pya_mod=Kit(),
    tech_file=tech_file,
    layer_map=layer_map,
    in_def=in_def,
    design_name=design_name,
    in_files=in_files,
    seal_file=seal_file,
    out_file=out_file,
    allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""),
))
