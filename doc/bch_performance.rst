BCH performance
===============

A codeword of 4,408 bits (Data formats, section Codeword) fails when it holds more than 24 bit errors. With independent bit errors at raw bit-error rate p, the codeword failure rate is the binomial tail

.. math::

   P_\mathrm{fail}(p) = \sum_{k=25}^{4408} \binom{4408}{k} p^k (1-p)^{4408-k}

because the decoder corrects every pattern of 24 or fewer errors.

Rated raw bit-error rate
------------------------

The recorder is rated for a codeword failure rate of 1e-15. Solving the tail for that target gives a rated raw bit-error rate of 6.49e-4, at which a codeword holds 2.86 errors on average. Near the rated rate, a raw bit-error rate 10 % lower gives about a tenth of the failure rate.

.. list-table:: Codeword failure rate from the binomial tail
   :header-rows: 1

   * - Raw BER
     - Failure rate
   * - 3.0e-4
     - 1.8e-23
   * - 5.0e-4
     - 2.8e-18
   * - 6.0e-4
     - 1.8e-16
   * - 6.49e-4
     - 1.0e-15
   * - 7.0e-4
     - 5.4e-15
   * - 1.0e-3
     - 1.2e-11
   * - 1.5e-3
     - 3.6e-8

Measured rates
--------------

Where the failure rate reaches about 1e-3, the sweep measures it by decoding random error patterns with the model's decoder, and it counts every miscorrection. The measured rates, their intervals and the comparison with the tail are kept in the run record BCH decoder error rates against raw bit-error rate.

Miscorrection
-------------

A codeword with more than 24 errors is miscorrected only when its syndromes happen to match a pattern of 24 or fewer errors inside the shortened code. About 5.3e-31 of all syndromes do so, which makes miscorrection negligible beside failure at any raw bit-error rate. The sweep also decodes codewords at fixed weights of 25 to 100 errors, which bounds the miscorrection probability per weight (see the same run record).

Running the sweep
-----------------

You run the sweep with ``python3 model/ber_sweep.py --seed 20261220 --workers 12``. It prints its progress and the tables, and exits non-zero if any codeword with 24 or fewer errors is not corrected. It takes about 125 CPU-minutes, so it is run outside CI. ``--scale 0.01`` gives a quick check of the script at a hundredth of the sample counts.

These figures assume that bit errors are independent, so data-dependent errors are not covered. The sweep applies error patterns to the all-zero codeword, which leaves out the erased check.
