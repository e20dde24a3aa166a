Reference model
===============

The reference model in ``model/idc_model`` is plain Python 3 with NumPy. It
decodes a packet stream the way the block must, and it has an encoder of its
own that codes synthetic images, so the testbench and the unit benches can
make their vectors at build time. The samples of a stream with a G or H flag
set and no coefficient following it, which no encoder writes, are free, and
the block's can differ from the model's. Both follow the CCSDS 122.0-B-2 Image Data
Compression standard with the stream profile and error rules of the
specification.

The model works at block level, not cycle level. It gives the values that
cross the unit boundaries (segment records, drain beats, band store words
and output pixels), but no timing.

Structure
---------

=================== =============================================================
module              contents
=================== =============================================================
``tables.py``       block entry order, subband weights, word mapping and code tables
``bitio.py``        MSB-first bit reader and writer
``header.py``       packing and parsing of header parts 1 to 4
``bpe.py``          DC, AC bit depth and bit-plane coding of one segment
``dwt.py``          integer 9/7 DWT, forward and inverse, and the block layout
``decoder.py``      dispatcher rules, lanes, strips and the inverse transform
``encoder.py``      image to segments
``images.py``       deterministic synthetic images
``__main__.py``     command line
=================== =============================================================

The bit-plane coder is a single traversal that runs in three modes. In
``decode`` it reads every element from the coded bytes. In ``encode`` it
writes the same element from the true coefficients, and in ``collect`` it only
gathers one plane's words so that the encoder can choose its code options
before it writes them. The block state is always what a decoder knows at that
point. An encoder that stops at its byte budget therefore holds exactly what a
decoder of the truncated segment must hold, and the tests compare the two.

Decoding
--------

``decode_packets(packets, cfg)`` takes a list of ``(bytes, tuser)`` and a
dict with ``enable``, ``align_msb`` and ``strip_base`` (all optional). It
returns a dict:

=============== ==================================================================
key             contents
=============== ==================================================================
``images``      width, height, depth, signed, align_msb, ``rows`` of 16-bit
                output values and the image's ``strips``
``segments``    one record per packet: ``errors``, ``accepted``, ``empty``,
                ``header`` (parsed fields), ``header_length`` and, when
                accepted, the ``segment_t`` fields, ``data_bytes``, ``data``
                (the bytes the lane may read) and ``blocks``
``strips``      strip, first_strip, last_strip, pad_rows and ``bands``
                (L23, HL1, LH1, HH1 sample lists)
``counters``    images, segments, pixels, errors and images_done
``flags``       sticky bad_header, unsupported, length and oversize
``pending``     packets left unread because ENABLE was 0 at an image start
=============== ==================================================================

An image that is still open after the last packet is not output, and
``open_image`` is then true. The empty blocks that complete a strip (see
below) belong to the image but to no segment record, although the dispatcher
sends them to a lane as empty records.

Every block is 64 unweighted 19-bit samples in the drain entry order of the
lane contract (LL3, HL3, LH3, HH3, HL2, LH2, HH2, then HL1, LH1 and HH1 by
``4*r + c``). A band list holds 16 samples a block column, so band store word
``8*column + k`` is made of samples ``2k`` and ``2k+1``. ``band_words()`` and
``drain_beats()`` pack them as the RAMs and the drain bus carry them.

``decode_segment_blocks(fields, coded_bytes)`` decodes one segment on its own
for a lane bench. ``fields`` needs ``bitdepth_dc``, ``bitdepth_ac``,
``dc_stop``, ``bitplane_stop``, ``stage_stop`` and ``num_blocks``, and
``coded_bytes`` are the ``data_bytes`` bytes after the header. With no bytes
every sample is zero.

Decisions the standard leaves open
----------------------------------

We settled the following, and the RTL must behave the same way.

* Order in a bit plane. Stage 0 covers every block, stages 1, 2 and 3 each run
  over all gaggles in turn, and stage 4 covers every block. The option
  identifier of a word length comes before the first word of that length in a
  gaggle and holds for stages 1 to 3 of that plane. A 3-bit word identifier
  of 2, which the standard does not define, is taken as uncoded.
* Truncation. An element counts only when all its bits have arrived: an
  option identifier, a coded word, a quantized DC value or a block bit depth.
  A coefficient that becomes significant counts once its sign bit has arrived.
  DC and refinement bits count one by one. Bits that never arrived are zero,
  with no midpoint, and a DC value that did not arrive is 0.
* BitPlaneStop at or above BitDepthAC means that no bit plane is coded. With
  DCStop the segment ends after the DC values and their further bit planes.
* A sign bit of 1 means negative.
* A first segment without part 2 starts from no byte limit, DCStop 0,
  BitPlaneStop 0 and StageStop 3. SegByteLimit 0 means no limit.
* CodeWordLength is ignored by the decoder. Our encoder pads a segment with
  zero bytes to a whole number of words of CodeWordLength + 1 bytes.
* Malformed data never stops the decoder. Quantized DC values and block bit
  depths wrap to their coded width, a mapped symbol that no legal word gives
  decodes as word 0, and samples wrap to 19 bits.
* A last segment that ends inside a strip is completed with empty blocks. An
  image closed by a new StartImgFlag is completed the same way, and when its
  strip had just ended a whole strip of empty blocks is added, because the
  strips already gathered went out without the last-strip mark.
* An image of one or two strips (possible only after an error) is transformed
  with the same whole-sample mirror extension as any other.
* IMAGES counts image starts that were accepted. ERRORS counts a packet once,
  whatever kinds it raised, and a StartImgFlag that closes an open image adds
  BAD_HEADER to that packet.

Encoder and test images
-----------------------

``encode_image(image, depth, signed, ...)`` replicates the last row and
column up to a multiple of 8, runs the forward transform (rows, then columns,
at each level) and codes segments of 32 blocks. Its options are
``seg_byte_limit``, ``use_fill``, ``dc_stop``, ``bitplane_stop``,
``stage_stop``, ``code_word_length``, ``segment_blocks``, ``headers``
(``first`` puts parts 2 to 4 in the first segment only, ``all`` in every one)
and ``choice`` (``best`` or ``random`` code options, from ``seed``). Each
segment comes back with its bytes, header fields and the ``blocks`` that a
decoder must produce.

``synthetic_image(width, height, depth, signed, seed, bits_per_pixel)`` mixes
gradients, edges, a texture and noise, and depends on the seed alone. At 12
bits the default of 6.0 gives about 6 coded bits a pixel (5.8 at 2048 x 64).
``flat_image()`` gives a constant image.

Command line
------------

From the top of the repository:

.. code-block:: sh

   export PYTHONPATH=model
   python3 -m idc_model encode build/model/s.txt --width 200 --height 40 --seed 3
   python3 -m idc_model decode build/model/s.txt build/model/out
   python3 -m idc_model dump-segments build/model/s.txt build/model/out
   python3 -m idc_model dump-strips build/model/s.txt build/model/out

A stream file has one packet a line, TUSER in decimal and the bytes in hex,
so streams of several images are made by joining files.
The decoding commands take ``--align-msb``, ``--disable`` and
``--strip-base``. Every output is hex text with one value a line:

========================== ===================================================
file                       values
========================== ===================================================
``seg_NNNN_header.hex``    start_img, end_img, pad_rows, num_blocks,
                           bitdepth_dc, bitdepth_ac, dc_stop, bitplane_stop,
                           stage_stop, header length, data_bytes, strip, column
``seg_NNNN_data.hex``      the bytes the lane may read
``seg_NNNN_drain.hex``     eight 152-bit drain beats a block
``strip_NNNN_record.hex``  strip, first_strip, last_strip, pad_rows
``strip_NNNN_l23.hex``     39-bit band store words (also ``hl1``, ``lh1``, ``hh1``)
``image_NN.hex``           16-bit output pixels in raster order
``image_NN_info.hex``      width, height, depth, signed, align_msb
``counters.hex``           images, segments, pixels, errors, flags, images done
========================== ===================================================

Segment files are numbered by packet and strip files from the first strip of
the stream. The flags value has bit 0 for BAD_HEADER, then UNSUPPORTED,
LENGTH and OVERSIZE, as ``ev_error`` does.

Self-tests
----------

``cd model && python3 -m unittest discover -s tests -t .`` runs 23 tests in
about 7 s. They round-trip widths 17, 24, 48, 136, 200, 1001, 1002 and 2048
and every height from 17 to 64, signed and unsigned, at depths 1 to 12. They
decode segments cut by SegByteLimit (with and without fill), by a short packet,
by DCStop and by every BitPlaneStop and StageStop pair tried, and compare each
with the encoder's state. They also check the error rules, a segment coded by
hand, the header bits, the transform edges and the command line.

============================================ ============
measurement (CPython, one core)              result
============================================ ============
decode 2048 x 64 at 5.8 bits a pixel         0.7 s
encode the same image                        1.6 s
============================================ ============

Because the encoder and decoder share the traversal, a fault in that shared
code could pass the round trips. The hand-coded segment, the header bytes and
the transform edge values were derived from the standard by hand to cover
that. No stream from another encoder has been decoded yet.
