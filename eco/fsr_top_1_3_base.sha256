# Release 1.3's routed fsr_top, from the release run of e688585 (runs/release_1_3.rst)
# Written by scripts/base_identity.py --write; the GDS digest is taken with its header dates zeroed
def d21b52899033b3eb8fcf86d3eaf3624f6bbf624983d4ca16d08d70efc3af96ca
gds 6d668d4cae174f87cfdc1049b1aaf99010324255cae58a0c6ccd359499770946
